# ============================================================================
# spare.mk : spare-cell base of release 1.1
# ============================================================================

SPARE_DIR         := build/spare
SPARE_SRC         := $(SPARE_DIR)/src
SPARE_CONFIG      := signoff/kmc_spare.toml
SPARE_FLOW_CONFIG := $(CURDIR)/spare/config.mk
SPARE_WORK        := $(CURDIR)/$(SPARE_DIR)/flow
SPARE_RESULTS      = $(SPARE_WORK)/results/asap7/kmc
SPARE_REPORTS      = $(SPARE_WORK)/reports/asap7/kmc
SPARE_SIGNOFF     := $(SIGNOFF_OUT)/kmc_spare
SPARE_PRE_ECO     := $(SIGNOFF_OUT)/spare_pre_eco

# The base's chain runs beside others, so its thread count is its own,
# pinned for every stage, detailed routing included.
SPARE_CORES := 7

# Variants: the routed database, the threshold-voltage swap on it and the
# repair round after that, which is the base's final database.
SPARE_BASE := spare
SPARE_VT   := spare_vt
SPARE_ECO  := spare_eco

SPARE_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=$(SPARE_FLOW_CONFIG) FLOW_WORK=$(SPARE_WORK) \
             FLOW_CORES=$(SPARE_CORES) ROUTE_CORES=$(SPARE_CORES)

.PHONY: spare-src spare-bench spare-copy-check spare-synth spare-place spare-early spare-flow-check \
        spare-check spare-check-stages spare-check-faults spare spare-chain spare-signoff spare-checks ci-spare spare-picture

# ----------------------------------------------------------------------------
# Copy of the sources
# ----------------------------------------------------------------------------

# Release 1.1's patch, then the ring write patch, which holds a ring write
# across a core reset
RW_PATCH := spare/ring_write.patch

$(SPARE_SRC)/design.json: $(CE_PATCH) $(RW_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)
	$(call KMC_SOURCE_COPY,$(SPARE_SRC),$(CE_PATCH) $(RW_PATCH))

spare-src: $(SPARE_SRC)/design.json

spare-bench: $(SPARE_SRC)/design.json
	signoff run $(SPARE_CONFIG) --only lock,design,bench,coverage,mutants --out $(SPARE_DIR)/bench

spare-copy-check: $(SPARE_SRC)/design.json
	python3 scripts/copy_paths.py $(SPARE_SRC) --others $(KMC_COPIES)

# ----------------------------------------------------------------------------
# Flow of the base
# ----------------------------------------------------------------------------

spare-synth: $(SPARE_SRC)/design.json
	+$(SPARE_MAKE) FLOW_VARIANT=$(SPARE_BASE) synth

spare-place: $(SPARE_SRC)/design.json
	+$(SPARE_MAKE) FLOW_VARIANT=$(SPARE_BASE) synth floorplan place

spare-early: spare-place
	signoff run $(SPARE_CONFIG) --early $(SPARE_RESULTS)/$(SPARE_BASE)/3_place.odb --out $(SIGNOFF_OUT)/spare_early

spare-flow-check: spare-place
	openroad -exit -no_splash -no_init -python $(CURDIR)/scripts/check_floorplan.py -- \
	  --odb $(SPARE_RESULTS)/$(SPARE_BASE)/3_place.odb --config $(FLOW_CONFIG) \
	  --floorplan $(SPARE_RESULTS)/$(SPARE_BASE)/2_floorplan.odb

# The chain of release 1.0: route, sign-off timing of the routed database,
# threshold-voltage swap and repair round, which trims the banks' clock
# lead first (flow/sram_trim.tcl). The sub-makes are marked with +
# so that make -n lists their steps.
$(SPARE_RESULTS)/$(SPARE_ECO)/6_final.gds: $(SPARE_SRC)/design.json
	+$(SPARE_MAKE) FLOW_VARIANT=$(SPARE_BASE) synth floorplan place cts grt route finish
	-signoff run $(SPARE_CONFIG) -D variant=$(SPARE_BASE) --only timing --out $(SPARE_PRE_ECO)
	test -f $(SPARE_PRE_ECO)/parasitics/SS.spef -a -f $(SPARE_PRE_ECO)/parasitics/FF.spef
	+$(SPARE_MAKE) FLOW_VARIANT=$(SPARE_BASE) vt-swap VT_VARIANT=$(SPARE_VT) VT_SIGNOFF=$(SPARE_PRE_ECO)
	+$(SPARE_MAKE) FLOW_VARIANT=$(SPARE_VT) eco ECO_VARIANT=$(SPARE_ECO) ECO_STEPS='sram design setup hold' \
	  ECO_ROUTE=incremental ECO_SIGNOFF=$(SPARE_PRE_ECO)

spare: $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.gds

spare-chain:
	$(MAKE) --no-print-directory -j1 spare

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The listing taken right after the spares were placed is the reference
# that every later database is held to. SPARE_ODB names the database
# to check, the final one by default.
SPARE_CHECK    = openroad -exit -no_splash -no_init -threads 1 -python $(CURDIR)/scripts/spare_check.py --
SPARE_LISTING  = $(SPARE_DIR)/spare_listing.csv
SPARE_ODB     ?= $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.odb
SPARE_REACH    = --reach clk=$(shell sed -n 's/^export KMC_SPARE_REACH_CLK_UM *= *//p' spare/config.mk) \
                 --reach ring_clk=$(shell sed -n 's/^export KMC_SPARE_REACH_RING_UM *= *//p' spare/config.mk) \
                 --area-pct 2

$(SPARE_LISTING): $(SPARE_RESULTS)/$(SPARE_BASE)/3_3_place_gp.odb
	$(SPARE_CHECK) --odb $< --write $@

spare-check: $(SPARE_LISTING)
	$(SPARE_CHECK) --odb $(SPARE_ODB) --listing $(SPARE_LISTING) $(SPARE_REACH) \
	  --chains $(SPARE_REPORTS)/$(SPARE_BASE)/scan_chains.txt

# Every saved stage of the chain after the spare stage, each held to the
# listing
SPARE_STAGES = $(SPARE_BASE)/3_place $(SPARE_BASE)/4_cts $(SPARE_BASE)/5_1_grt $(SPARE_BASE)/5_route \
               $(SPARE_BASE)/6_final $(SPARE_VT)/6_final $(SPARE_ECO)/6_final
spare-check-stages: $(SPARE_LISTING)
	@status=0; \
	for stage in $(SPARE_STAGES); do \
	  log=$(SPARE_DIR)/stage_$$(echo $$stage | tr / _).log; \
	  if $(SPARE_CHECK) --odb $(SPARE_RESULTS)/$$stage.odb --listing $(SPARE_LISTING) > $$log 2>&1 \
	     && grep -q "^SPARE PASS" $$log; then \
	    echo "spares unchanged at $$stage: $$(grep '^listing' $$log)"; \
	  else \
	    grep "^SPARE FAIL" $$log | head -3; tail -1 $$log; echo "spares changed at $$stage"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each fault is an edit of one placed database, which the named part of
# the check must fail.
SPARE_FAULTS = resized:listing removed:listing rewired:listing moved:listing \
               cluster_removed:reach ring_clk_flops:reach
spare-check-faults: $(SPARE_LISTING)
	@mkdir -p $(SPARE_DIR)/faults; status=0; \
	for case in $(SPARE_FAULTS); do \
	  fault=$${case%:*}; part=$${case#*:}; log=$(SPARE_DIR)/faults/$$fault.log; \
	  if [ $$part = listing ]; then check="--listing $(SPARE_LISTING)"; else check="$(SPARE_REACH)"; fi; \
	  if $(SPARE_CHECK) --odb $(SPARE_RESULTS)/$(SPARE_BASE)/3_place.odb $$check --inject $$fault > $$log 2>&1; then \
	    echo "spare check passed with fault $$fault"; status=1; \
	  elif ! grep -q "^SPARE FAIL $$part" $$log; then \
	    tail -3 $$log; echo "spare check did not fail its $$part part on fault $$fault"; status=1; \
	  else \
	    echo "spare check failed as expected with fault $$fault: $$(grep -m1 "^SPARE FAIL $$part" $$log)"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off and own checks of the base
# ----------------------------------------------------------------------------

# The frozen check starts from release 1.1's final database.
spare-signoff: | $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.gds $(CE_RESULTS)/6_final.gds
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF)

# The clock report also compares the flops' mean of each clock with release
# 1.1's table, 10 ps either way at each corner.
spare-checks: | $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.gds
	$(MAKE) --no-print-directory own-checks \
	  OWN_ODB=$(SPARE_RESULTS)/$(SPARE_ECO)/6_final.odb OWN_CHAINS=$(SPARE_REPORTS)/$(SPARE_BASE)/scan_chains.txt \
	  OWN_SIGNOFF=$(SPARE_SIGNOFF) OWN_CONFIG=$(SPARE_CONFIG) OWN_DESIGN=$(SPARE_SRC)/design.json \
	  OWN_VIEWS=$(CURDIR)/$(SPARE_DIR)/views OWN_WORK=$(SPARE_DIR)/checks \
	  CLOCK_ARGS="--signoff-dir $(SPARE_SIGNOFF) $(SP_LATENCY)"
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory spare-check-stages

# ----------------------------------------------------------------------------
# Continuous integration of the base
# ----------------------------------------------------------------------------

# The base's bench and the launch wait ECO's bench, copy and patch checks
# run ahead of the base's placement.
ci-spare:
	$(MAKE) --no-print-directory -j1 spare-bench ci-launch_wait spare-copy-check spare-early spare-flow-check spare-check-faults \
	  launch_wait-names-fault
	$(MAKE) --no-print-directory spare-check SPARE_ODB=$(SPARE_RESULTS)/$(SPARE_BASE)/3_place.odb

# ----------------------------------------------------------------------------
# Layout picture with the clusters marked
# ----------------------------------------------------------------------------

SPARE_PNG ?= runs/spare.png
spare-picture: | $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.gds
	openroad -exit -no_splash -no_init -python spare/spare_boxes.py -- \
	  $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.odb $(SPARE_DIR)/marks.json
	$(PYTHON_EXE) flow/route_picture.py $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.gds $(SPARE_PNG) $(SPARE_DIR)/marks.json
