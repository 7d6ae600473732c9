# ============================================================================
# Makefile : project build targets
# ============================================================================

# ----------------------------------------------------------------------------
# Physical design (ORFS)
# ----------------------------------------------------------------------------

# Recipes that pipe into tee fail with the command before the pipe.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME      ?= /opt/orfs/flow
FLOW_CONFIG    := $(CURDIR)/flow/config.mk
FLOW_WORK      := $(CURDIR)/build/kmc/flow
FLOW_CORES     := 8
# Detailed routing is most of the run and gets more threads. Each count
# is pinned, since a run repeats exactly only at a fixed count.
ROUTE_CORES    := 12
FLOW_VARIANT   ?= base
FLOW_RESULTS    = $(FLOW_WORK)/results/asap7/kmc/$(FLOW_VARIANT)

# Constraints of the repair round and the threshold-voltage swap; a grade
# names its own copy.
KMC_CONSTRAINTS ?= $(CURDIR)/constraints

# Extra make variables for one run, e.g. FLOW_ARGS='VERILOG_FILES=...'
FLOW_ARGS ?=

FLOW_AT = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
          WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
          NUM_CORES=$(1) $(FLOW_ARGS)
FLOW = $(call FLOW_AT,$(FLOW_CORES))

.PHONY: synth floorplan place cts grt route finish eco vt-swap flow-clean-floorplan \
        signoff-chains release-chain later-chains signoff-kmc-checks signoff-ecos signoff-command_error \
        signoff-speed_950 signoff-spare \
        flow-clean-place flow-check flow-check-faults signoff own-checks views view-check \
        view-check-faults route-picture

# Each stage restarts from the previous stage's saved database.
synth:
	$(FLOW) synth

floorplan:
	$(FLOW) floorplan

place:
	$(FLOW) place

# From the tree on, a stage reruns without checking the stages before it,
# so that a changed hook restarts the flow there and not at synthesis.
cts:
	$(FLOW) do-cts

grt:
	$(FLOW) do-5_1_grt

route:
	$(call FLOW_AT,$(ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(FLOW) do-finish do-gds

# Repair round on the routed database (FLOW_RESULTS), written as the variant
# eco. ECO_STEPS names the repairs (design, setup, hold), ECO_SIGNOFF the
# sign-off run whose parasitics it reads. The touched nets are routed with
# every other wire held (flow/held_route.py) and spliced back.
ECO_VARIANT  ?= eco
ECO_DB       ?= 6_final.odb
ECO_SIGNOFF  ?= $(SIGNOFF_OUT)/kmc
ECO_STEPS    ?= design setup hold
# Ports to buffer in the round (port names); the flow buffers the scan
# inputs before the tree since commit 46b713f.
ECO_PORT_BUFFERS ?=
ECO_MODE     ?= func
# held: the touched nets are routed with every other wire held (it left
# spacing markers against the held wires in run signoff_4); incremental:
# the router takes the touched nets in the database itself and may move
# their neighbours.
ECO_ROUTE    ?= held
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/kmc/$(ECO_VARIANT)
ECO_LOGS      = $(FLOW_WORK)/logs/asap7/kmc/$(ECO_VARIANT)
eco:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_IN=$(FLOW_RESULTS) ECO_DB=$(ECO_DB) ECO_OUT=$(ECO_RESULTS) \
	  ECO_STEPS='$(ECO_STEPS)' ECO_ROUTE=$(ECO_ROUTE) ECO_PORT_BUFFERS='$(ECO_PORT_BUFFERS)' \
	  ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef \
	  KMC_SDC_FILE="$(KMC_CONSTRAINTS)/kmc_$(ECO_MODE).sdc $(KMC_CONSTRAINTS)/kmc_flow.sdc" \
	  FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(CURDIR)/flow/eco.tcl \
	  2>&1 | tee $(ECO_LOGS)/6_eco.log
	if [ "$(ECO_ROUTE)" = held ]; then \
	  cd $(ECO_RESULTS) && openroad -python -exit $(CURDIR)/flow/held_route.py \
	    6_eco_open.def 6_eco_nets.txt 6_eco_cells.txt 6_eco_lefs.txt 6_eco_routed.def \
	    2>&1 | tee $(ECO_LOGS)/6_eco_route.log && \
	  python3 $(CURDIR)/flow/def_splice.py \
	    6_eco_open.def 6_eco_routed.def 6_eco_routed.def.nets 6_eco_spliced.def && \
	  cd $(CURDIR) && ECO_IN=$(FLOW_RESULTS) ECO_OUT=$(ECO_RESULTS) \
	    openroad -exit -no_splash -threads $(FLOW_CORES) $(CURDIR)/flow/held_finish.tcl \
	    2>&1 | tee $(ECO_LOGS)/6_eco_finish.log; \
	fi
	$(MAKE) FLOW_VARIANT=$(ECO_VARIANT) flow-do-6_report flow-do-gds

# Threshold-voltage swap on the routed database (FLOW_RESULTS), written as
# the variant vt: no cell moves and no wire changes. The swap reads the
# parasitics of the sign-off run named by VT_SIGNOFF.
VT_VARIANT   ?= vt
VT_SIGNOFF   ?= $(SIGNOFF_OUT)/kmc
VT_RESULTS    = $(FLOW_WORK)/results/asap7/kmc/$(VT_VARIANT)
VT_LOGS       = $(FLOW_WORK)/logs/asap7/kmc/$(VT_VARIANT)
vt-swap:
	mkdir -p $(VT_RESULTS) $(VT_LOGS)
	ECO_IN=$(FLOW_RESULTS) ECO_OUT=$(VT_RESULTS) \
	  ECO_SPEF_SLOW=$(VT_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FAST=$(VT_SIGNOFF)/parasitics/FF.spef \
	  KMC_SDC_FILE="$(KMC_CONSTRAINTS)/kmc_func.sdc $(KMC_CONSTRAINTS)/kmc_flow.sdc" \
	  FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(CURDIR)/flow/vt_swap.tcl \
	  2>&1 | tee $(VT_LOGS)/6_vt_swap.log
	$(MAKE) FLOW_VARIANT=$(VT_VARIANT) flow-do-6_report flow-do-gds

# Forces a stage to run again after its scripts changed
flow-clean-floorplan:
	$(FLOW) clean_floorplan

flow-clean-place:
	$(FLOW) clean_place

FLOW_CHECK = openroad -exit -no_splash -no_init \
             -python $(CURDIR)/scripts/check_floorplan.py -- \
             --odb $(FLOW_RESULTS)/3_place.odb --config $(FLOW_CONFIG)

flow-check:
	$(FLOW_CHECK) --floorplan $(FLOW_RESULTS)/2_floorplan.odb

# Each deliberate fault must make the check fail
flow-check-faults:
	@for fault in die notch order orient chain layers reset; do \
	  if $(FLOW_CHECK) --inject $$fault > /dev/null 2>&1; then \
	    echo "check passed with fault $$fault"; exit 1; \
	  fi; \
	  echo "check failed as expected with fault $$fault"; \
	done

# Any other ORFS target, e.g. make flow-do-2_4_floorplan_pdn
flow-%:
	$(FLOW) $*

# The final database is the end of the repair chain on the routed one
# (FINAL_VARIANT=eco): sign-off times the routed database (variant base),
# the threshold-voltage swap (variant vt) reads those parasitics, and the
# repair round on the swapped database repairs the slews, setup and hold
# that are left, routed in the database itself (the held route left
# spacing markers against the held wires in run signoff_4).
# FINAL_VARIANT=base signs off the routed database as it is.
FINAL_VARIANT  ?= eco
FINAL_RESULTS   = $(FLOW_WORK)/results/asap7/kmc/$(FINAL_VARIANT)
PRE_ECO_OUT     = $(SIGNOFF_OUT)/pre_eco
ifeq ($(FINAL_VARIANT),eco)
$(FINAL_RESULTS)/6_final.gds:
	$(MAKE) place cts grt route finish
	-signoff run $(SIGNOFF_CONFIG) -D variant=base --only timing --out $(PRE_ECO_OUT)
	test -f $(PRE_ECO_OUT)/parasitics/SS.spef -a -f $(PRE_ECO_OUT)/parasitics/FF.spef
	$(MAKE) vt-swap VT_SIGNOFF=$(PRE_ECO_OUT)
	$(MAKE) eco FLOW_VARIANT=vt ECO_STEPS='design setup hold' ECO_ROUTE=incremental \
	  ECO_SIGNOFF=$(PRE_ECO_OUT)
else
$(FINAL_RESULTS)/6_final.gds:
	$(MAKE) place cts grt route finish
endif

# ----------------------------------------------------------------------------
# Sign-off and hand-off views
# ----------------------------------------------------------------------------

# Files of the configuration that the own checks judge, release 1.0's by
# default. A second configuration names its own, so that the two never
# share a result.
OWN_ODB     ?= $(FINAL_RESULTS)/6_final.odb
OWN_CHAINS  ?= $(FLOW_WORK)/reports/asap7/kmc/base/scan_chains.txt
OWN_SIGNOFF ?= $(SIGNOFF_OUT)/kmc
OWN_CONFIG  ?= $(SIGNOFF_CONFIG)
OWN_DESIGN  ?= design.json
OWN_VIEWS   ?= build/kmc/views
OWN_WORK    ?= build/kmc/checks
OWN_GDS      = $(patsubst %.odb,%.gds,$(abspath $(OWN_ODB)))

# The whole sign-off run: release 1.0's chain beside the chains of the
# spare-cell base and the 950 MHz grade, which run one after the other, then
# release 1.0's sign-off, whose parasitics the command error ECO reads.
# Release 1.0's own checks run beside the ECO's build, and the ECO's
# sign-off and own checks beside the grade's, whose frozen check starts
# from the ECO's database, and the base's, which the launch wait ECO
# follows. Every step runs even after a miss, and the target fails if any
# of them failed. A step that runs sign-off stands on a line without a
# sub-make, so that make -n lists it and runs nothing.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILS  = $(CURDIR)/build/signoff_failed.txt
SIGNOFF_SYNC   = --no-print-directory --output-sync=recurse -j2
signoff:
	@mkdir -p build; rm -f $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory signoff-chains || echo "layout chains" >> $(SIGNOFF_FAILS)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FINAL_VARIANT) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/kmc \
	  || echo "kmc sign-off" >> $(SIGNOFF_FAILS)
	$(MAKE) $(SIGNOFF_SYNC) signoff-kmc-checks signoff-ecos
	@if [ -s $(SIGNOFF_FAILS) ]; then echo "make signoff: FAIL in"; sed 's/^/  /' $(SIGNOFF_FAILS); exit 1; fi
	@echo "make signoff: every step passed"

signoff-kmc-checks:
	$(MAKE) --no-print-directory -j1 own-checks || echo "kmc own checks" >> $(SIGNOFF_FAILS)

signoff-ecos:
	$(MAKE) --no-print-directory -j1 command_error || echo "command_error ECO" >> $(SIGNOFF_FAILS)
	$(MAKE) $(SIGNOFF_SYNC) signoff-command_error signoff-speed_950 signoff-spare

signoff-command_error:
	$(MAKE) --no-print-directory -j1 command_error-signoff || echo "command_error sign-off" >> $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory -j1 command_error-checks || echo "command_error own checks" >> $(SIGNOFF_FAILS)

signoff-speed_950:
	$(MAKE) --no-print-directory -j1 speed_950-signoff || echo "speed_950 sign-off" >> $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory -j1 speed_950-checks || echo "speed_950 own checks" >> $(SIGNOFF_FAILS)

# The launch wait ECO reads the base's sign-off parasitics.
signoff-spare:
	$(MAKE) --no-print-directory -j1 spare-signoff || echo "spare sign-off" >> $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory -j1 spare-checks || echo "spare own checks" >> $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory -j1 launch_wait || echo "launch_wait ECO" >> $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory -j1 launch_wait-signoff || echo "launch_wait sign-off" >> $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory -j1 launch_wait-checks || echo "launch_wait own checks" >> $(SIGNOFF_FAILS)

# The chains share no folder, and each pins its own thread counts. Each
# runs its stages one at a time, and the grade's follows the base's in
# the second slot, so that no more threads run than the machine has.
signoff-chains:
	$(MAKE) --no-print-directory --output-sync=line -j2 release-chain later-chains

release-chain:
	$(MAKE) --no-print-directory -j1 $(FINAL_RESULTS)/6_final.gds

later-chains:
	$(MAKE) --no-print-directory -j1 spare || echo "spare chain" >> $(SIGNOFF_FAILS)
	$(MAKE) --no-print-directory -j1 speed_950 || echo "speed_950 chain" >> $(SIGNOFF_FAILS)

OWN_CHECKS = views scan-sim four-state clock-report pin-check targets view-check
own-checks:
	@echo "own checks on $(OWN_ODB), sign-off $(OWN_SIGNOFF), work $(OWN_WORK)"
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# Each corner's timing model is written in its own session, so that no
# view takes another corner's delays, and each mode's constraints in one
# more at TT, from the files that sign-off names for the mode; their
# hashes head the written file. The LEF abstract is drawn on the frozen L
# of doc/kmc_pins.csv, because write_abstract_lef covers or copies the
# notch. The GDS is the one beside the database.
VIEWS_DIR     = $(abspath $(OWN_VIEWS))
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CONFIG_MODES  = python3 $(CURDIR)/scripts/config_modes.py $(OWN_CONFIG)
views: | $(OWN_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(OWN_GDS) $(VIEWS_DIR)/kmc.gds
	modes=$$($(CONFIG_MODES)) || exit 1; \
	for view in model:func:SS model:func:TT model:func:FF $$(printf 'sdc:%s:TT ' $$modes); do \
	  kind=$${view%%:*}; rest=$${view#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	  files=$$($(CONFIG_MODES) $$mode) || exit 1; \
	  VIEW_KIND=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_ODB=$(abspath $(OWN_ODB)) FLOW_HOME=$(FLOW_HOME) \
	    VIEW_SDC="$$(for f in $$files; do printf '%s ' $(CURDIR)/$$f; done)" \
	    openroad -exit -no_splash -no_init $(CURDIR)/flow/views.tcl \
	    > $(VIEWS_DIR)/views_$${kind}_$${mode}_$$corner.log 2>&1 || exit 1; \
	  if [ $$kind = sdc ]; then \
	    { echo "# kmc $$mode mode constraints at TT, written by flow/views.tcl (write_sdc)"; \
	      echo "# from the files that sign-off reads for the mode:"; \
	      for f in $$files; do echo "# source $$f sha256 $$(sha256sum < $$f | cut -d' ' -f1)"; done; \
	      cat $(VIEWS_DIR)/kmc_$$mode.written.sdc; } > $(VIEWS_DIR)/kmc_$$mode.sdc || exit 1; \
	    rm $(VIEWS_DIR)/kmc_$$mode.written.sdc; \
	  fi; \
	done
	openroad -python -exit -no_init $(CURDIR)/scripts/abstract_lef.py -- \
	  $(abspath $(OWN_ODB)) $(CURDIR)/doc/kmc_pins.csv $(VIEW_TECH_LEF) \
	  $(VIEWS_DIR)/kmc.lef > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -3 $(VIEWS_DIR)/abstract.log; exit 1; }
	grep "^wrote" $(VIEWS_DIR)/abstract.log

# The views against the frozen outline and pins, the GDS boundary, the
# block's own timing at each corner (mode func of the configuration), and
# the netlist and constraints of the sign-off run
VIEW_CHECK = $(PYTHON_EXE) $(CURDIR)/scripts/check_views.py --table $(CURDIR)/doc/kmc_pins.csv \
             --flow-home $(FLOW_HOME) --odb $(abspath $(OWN_ODB)) \
             --config $(abspath $(OWN_CONFIG)) --signoff-dir $(abspath $(OWN_SIGNOFF))
view-check:
	$(VIEW_CHECK) $(VIEWS_DIR)

# Each bad view must make the check fail with the reason on the first line
# of its case file. The cases are derived from the views in VIEWS_DIR.
VIEW_FAULTS = $(dir $(VIEWS_DIR))view_faults
VIEW_CASES  = moved_pin:lef notch_obstruction:lef notch_shape:gds \
              wrong_corner:liberty forged_corner:liberty,timing netlist_changed:netlist \
              sdc_source:sdc sdc_stale:sdc sdc_value:sdc
view-check-faults:
	rm -rf $(VIEW_FAULTS)
	mkdir -p $(addprefix $(VIEW_FAULTS)/,$(foreach case,$(VIEW_CASES),$(firstword $(subst :, ,$(case)))))
	sed -f tests/cases/views_moved_pin.sed $(VIEWS_DIR)/kmc.lef > $(VIEW_FAULTS)/moved_pin/kmc.lef
	sed -f tests/cases/views_notch_obstruction.sed $(VIEWS_DIR)/kmc.lef > $(VIEW_FAULTS)/notch_obstruction/kmc.lef
	$(PYTHON_EXE) tests/cases/views_notch_shape.py doc/kmc_pins.csv $(VIEW_FAULTS)/notch_shape/kmc.gds
	sed -f tests/cases/views_wrong_corner.sed $(VIEWS_DIR)/kmc_FF.lib > $(VIEW_FAULTS)/wrong_corner/kmc_SS.lib
	sed -f tests/cases/views_forged_corner.sed $(VIEWS_DIR)/kmc_FF.lib > $(VIEW_FAULTS)/forged_corner/kmc_SS.lib
	ln -s $(VIEWS_DIR)/kmc_SS.spef $(VIEW_FAULTS)/forged_corner/kmc_SS.spef
	sed -f tests/cases/views_netlist_changed.sed $(VIEWS_DIR)/kmc.v > $(VIEW_FAULTS)/netlist_changed/kmc.v
	for case in sdc_source sdc_stale sdc_value; do \
	  sed -f tests/cases/views_$$case.sed $(VIEWS_DIR)/kmc_func.sdc > $(VIEW_FAULTS)/$$case/kmc_func.sdc || exit 1; \
	  cp $(VIEWS_DIR)/kmc_shift.sdc $(VIEW_FAULTS)/$$case/kmc_shift.sdc || exit 1; \
	done
	@status=0; \
	for case in $(VIEW_CASES); do \
	  name=$${case%:*}; log=$(VIEW_FAULTS)/$$name.log; \
	  reason=$$(sed -n 's/^# fails with: //p' tests/cases/views_$$name.*); \
	  if $(VIEW_CHECK) $(VIEW_FAULTS)/$$name --only $${case#*:} --corners SS > $$log 2>&1; then \
	    echo "view check passed with $$name"; status=1; \
	  elif ! grep -q "^VIEW FAIL .*$$reason" $$log || [ -z "$$reason" ]; then \
	    echo "view check failed with $$name, but not for '$$reason':"; grep -m2 "VIEW FAIL" $$log; status=1; \
	  else \
	    echo "view check failed as expected with $$name: $$(grep -m1 "VIEW FAIL .*$$reason" $$log)"; \
	  fi; \
	done; \
	exit $$status

# Signal layers of the routed GDS
ROUTE_PNG ?= runs/clean_9.png
route-picture: | $(FINAL_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/route_picture.py $(FINAL_RESULTS)/6_final.gds $(ROUTE_PNG)

# ----------------------------------------------------------------------------
# Verification and design targets beyond sign-off
# ----------------------------------------------------------------------------

.PHONY: four-state scan-sim clock-report targets pin-table pin-check pin-check-faults

four-state:
	scripts/four_state.sh --design $(OWN_DESIGN) --work $(OWN_WORK)/four_state

# The chain report of OWN_ODB's own placement must give every chain the
# length traced in the database.
# SCAN_ARGS='--break-chain 3' or '--skip-flop 8' must make it fail.
SCAN_ARGS ?=
scan-sim:
	python3 scripts/scan_shift.py --odb $(OWN_ODB) --chain-report $(OWN_CHAINS) \
	  --work $(OWN_WORK)/scan $(SCAN_ARGS)

# CLOCK_ARGS=--placement-only before the tree is built, with OWN_ODB set
# to the placed database. After a sign-off run the report reads its
# extraction, one SPEF a corner. Any sign-off folder but release 1.0's
# must hold it, and release 1.0's falls back to the database's own SPEF
# before its first sign-off run.
CLOCK_SPEF  = $(if $(or $(wildcard $(OWN_SIGNOFF)/parasitics/SS.spef),$(filter-out $(SIGNOFF_OUT)/kmc,$(OWN_SIGNOFF))),--signoff-dir $(OWN_SIGNOFF))
CLOCK_ARGS ?= $(CLOCK_SPEF)
clock-report:
	FLOW_HOME=$(FLOW_HOME) scripts/clock_report.sh --odb $(OWN_ODB) --work $(OWN_WORK)/clock $(CLOCK_ARGS)

# Frozen outline and pin positions: pin-table writes doc/kmc_pins.csv from
# the final database, pin-check fails if the database differs from it.
PIN_TABLE = openroad -exit -no_splash -no_init -python scripts/pin_table.py -- \
            $(OWN_ODB)
pin-table:
	$(PIN_TABLE) doc/kmc_pins.csv

pin-check:
	$(PIN_TABLE) doc/kmc_pins.csv --check

# A moved pin must make the check fail
pin-check-faults:
	mkdir -p $(OWN_WORK)
	sed 's/^rst,M5,[0-9.]*/rst,M5,1.000/' doc/kmc_pins.csv > $(OWN_WORK)/moved_pin.csv
	@if $(PIN_TABLE) $(OWN_WORK)/moved_pin.csv --check > /dev/null 2>&1; then \
	  echo "pin check passed with a moved pin"; exit 1; \
	fi; echo "pin check failed as expected with a moved pin"

# Reads the clock report in OWN_WORK and the bench log of the sign-off run
# in OWN_SIGNOFF, and writes the table to OWN_WORK/targets.txt
TARGETS_ARGS ?=
targets:
	python3 scripts/targets.py --work $(OWN_WORK) --signoff-dir $(OWN_SIGNOFF) \
	  --design $(OWN_DESIGN) $(TARGETS_ARGS)

# ----------------------------------------------------------------------------
# Verification and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/kmc.toml
SIGNOFF_OUT    := build/signoff

.PHONY: bench mutants coverage early signoff ci ci-release ci-function ci-command_error ci-flow ci-early \
        ci-digest odb-compare odb-compare-faults

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Continuous integration: function, flow through placement, early checks
# ----------------------------------------------------------------------------

# Release 1.0 with its ECO, the grade, and the spare-cell base with its
# ECO, side by side. The stage check's fault case reads release 1.0's
# placement, so it runs after them.
ci:
	$(MAKE) --no-print-directory -j3 ci-release ci-speed_950 ci-spare
	$(MAKE) --no-print-directory speed_950-sdc-check-faults

ci-release:
	$(MAKE) --no-print-directory -j1 ci-function ci-command_error command_error-patch-check \
	  command_error-patch-check-faults ci-flow ci-early flow-check ci-digest

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# The ECO's patch must still apply, and its bench pass on the copy.
ci-command_error: command_error-src
	signoff run $(CE_CONFIG) --only lock,design,bench,coverage,mutants --out $(CE_DIR)/ci

ci-flow:
	$(MAKE) synth floorplan place

ci-early: ci-flow
	$(MAKE) early

# The database comparison must fail on each change it can make to a
# placed database (the placed one has no guides or wires to change).
ci-digest: ci-flow
	$(MAKE) odb-compare-faults DIGEST_ODB=$(FLOW_RESULTS)/3_place.odb \
	  DIGEST_FAULTS='moved unconnected'

# ----------------------------------------------------------------------------
# Database comparison by content
# ----------------------------------------------------------------------------

# Two rebuilds of a stage can differ in bytes and hold the same design.
# make odb-compare ODB_A=... ODB_B=... compares instances, nets, guides,
# wires and special nets (scripts/odb_digest.py); it is a diagnosis, and
# no sign-off step runs it.
DIGEST = openroad -exit -no_splash -no_init -threads 1 -python \
         $(CURDIR)/scripts/odb_digest.py --
odb-compare:
	$(DIGEST) $(ODB_A) $(ODB_B)

# Each deliberate change to DIGEST_ODB must make the comparison fail.
DIGEST_ODB    ?= $(OWN_ODB)
DIGEST_FAULTS ?= moved unconnected wire
DIGEST_WORK    = build/digest_faults
odb-compare-faults:
	@mkdir -p $(DIGEST_WORK); \
	$(DIGEST) $(DIGEST_ODB) $(DIGEST_ODB) > $(DIGEST_WORK)/same.log 2>&1 \
	  || { tail -3 $(DIGEST_WORK)/same.log; echo "a database differs from itself"; exit 1; }; \
	for fault in $(DIGEST_FAULTS); do \
	  $(DIGEST) --inject $$fault $(DIGEST_ODB) $(DIGEST_WORK)/$$fault.odb \
	    > $(DIGEST_WORK)/$$fault.inject.log 2>&1 \
	    || { tail -3 $(DIGEST_WORK)/$$fault.inject.log; exit 1; }; \
	  $(DIGEST) $(DIGEST_ODB) $(DIGEST_WORK)/$$fault.odb > $(DIGEST_WORK)/$$fault.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -ne 1 ] || ! grep -q "^DIGEST DIFFER" $(DIGEST_WORK)/$$fault.log; then \
	    tail -3 $(DIGEST_WORK)/$$fault.log; echo "comparison did not fail on fault $$fault"; exit 1; \
	  fi; \
	  echo "comparison failed as expected on fault $$fault: $$(grep differ $(DIGEST_WORK)/$$fault.log | head -1)"; \
	done

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb
PICTURE_PNG ?= runs/place_pass3.png

picture:
	openroad -exit -no_splash -no_init -python scripts/layout_boxes.py -- \
	  $(PICTURE_ODB) build/kmc/layout_boxes.json
	$(PYTHON_EXE) scripts/layout_picture.py build/kmc/layout_boxes.json $(PICTURE_PNG)

# ----------------------------------------------------------------------------
# ECOs on the release 1.0 database
# ----------------------------------------------------------------------------

include spare/copy.mk
include eco/command_error/command_error.mk

# ----------------------------------------------------------------------------
# Speed grades of release 1.1
# ----------------------------------------------------------------------------

include grades/speed_950/speed_950.mk

# ----------------------------------------------------------------------------
# Spare-cell base of release 1.1 and its metal-only ECO
# ----------------------------------------------------------------------------

include spare/spare.mk
include eco/launch_wait/launch_wait.mk
