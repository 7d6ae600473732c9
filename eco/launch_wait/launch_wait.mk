# ============================================================================
# launch_wait.mk : launch wait ECO on the spare-cell base
# ============================================================================

LW_DIR     := build/launch_wait
LW_SRC     := $(LW_DIR)/src
LW_PATCH   := eco/launch_wait/launch_wait.patch
LW_CONFIG  := signoff/kmc_launch_wait.toml
LW_SIGNOFF := $(SIGNOFF_OUT)/kmc_launch_wait

.PHONY: launch_wait-src launch_wait-bench launch_wait-copy-check launch_wait-copy-check-faults \
        launch_wait-patch-check launch_wait-patch-check-faults launch_wait-synth launch_wait-names-fault launch_wait launch_wait-signoff launch_wait-checks \
        ci-launch_wait launch_wait-picture

# ----------------------------------------------------------------------------
# Copy of the sources
# ----------------------------------------------------------------------------

# The base's two patches, then the ECO's own, on a fresh copy of the
# repository's sources
$(LW_SRC)/design.json: $(LW_PATCH) $(CE_PATCH) $(RW_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)
	$(call KMC_SOURCE_COPY,$(LW_SRC),$(CE_PATCH) $(RW_PATCH) $(LW_PATCH))

launch_wait-src: $(LW_SRC)/design.json

launch_wait-bench: $(LW_SRC)/design.json
	signoff run $(LW_CONFIG) --only lock,design,bench,coverage,mutants --out $(LW_DIR)/bench

launch_wait-copy-check: $(LW_SRC)/design.json
	python3 scripts/copy_paths.py $(LW_SRC) --others $(KMC_COPIES)

# A copy made from another configuration's copy keeps that copy's paths,
# which the check must fail.
LW_COPY_FAULT = $(LW_DIR)/copy_fault
launch_wait-copy-check-faults: $(CE_SRC)/design.json
	rm -rf $(LW_COPY_FAULT) && mkdir -p $(LW_COPY_FAULT)
	cp -r $(CE_SRC) $(LW_COPY_FAULT)/src
	@if python3 scripts/copy_paths.py $(LW_COPY_FAULT)/src --others $(KMC_COPIES) > $(LW_COPY_FAULT).log 2>&1; then \
	  echo "copy check passed on a copy of release 1.1's copy"; exit 1; \
	fi; echo "copy check failed as expected: $$(grep -m1 'COPY FAIL' $(LW_COPY_FAULT).log)"

# The three patches on a fresh copy of the tree, in order and without
# fuzz: the base's two are applied, the ECO's tried with --dry-run.
LW_DRY_RUN = $(LW_DIR)/patch_check
launch_wait-patch-check:
	$(call CE_FRESH_COPY,$(LW_DRY_RUN)/tree)
	cat $(CE_PATCH) $(RW_PATCH) | patch -d $(LW_DRY_RUN)/tree -p1 --fuzz=0 --no-backup-if-mismatch > $(LW_DRY_RUN)/first.log 2>&1
	@if patch -d $(LW_DRY_RUN)/tree --dry-run --fuzz=0 -p1 < $(LW_PATCH) > $(LW_DRY_RUN)/tree.log 2>&1 && \
	   ! grep -q -i -e fuzz -e failed -e reject -e malformed $(LW_DRY_RUN)/first.log $(LW_DRY_RUN)/tree.log; then \
	  echo "the three patches apply in order with offsets only: $$(cat $(LW_DRY_RUN)/first.log $(LW_DRY_RUN)/tree.log | grep -c offset) hunks moved"; \
	else cat $(LW_DRY_RUN)/first.log $(LW_DRY_RUN)/tree.log; echo "the patches need fuzz or fail"; exit 1; fi

# ----------------------------------------------------------------------------
# Synthesis of the copy and the ECO on the base's database
# ----------------------------------------------------------------------------

LW_VARIANT := launch_wait
LW_WORK    := $(CURDIR)/$(LW_DIR)/flow
LW_RESULTS  = $(LW_WORK)/results/asap7/kmc/$(LW_VARIANT)
LW_LOGS     = $(LW_WORK)/logs/asap7/kmc/$(LW_VARIANT)
LW_REPORTS  = $(LW_WORK)/reports/asap7/kmc/$(LW_VARIANT)
LW_SCRIPT  := eco/launch_wait/launch_wait.tcl
LW_VERILOG  = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(LW_SRC)/design.json"))["files"]))' 2>/dev/null)
LW_MAKE     = $(MAKE) --no-print-directory FLOW_CONFIG=$(SPARE_FLOW_CONFIG) FLOW_WORK=$(LW_WORK) \
              FLOW_CORES=$(SPARE_CORES) ROUTE_CORES=$(SPARE_CORES) FLOW_VARIANT=$(LW_VARIANT)

$(LW_RESULTS)/1_2_yosys.v: $(LW_SRC)/design.json
	+$(LW_MAKE) FLOW_ARGS="VERILOG_FILES='$(LW_VERILOG)'" synth

# Equivalence reads the netlist with the base's names for the status queue
LW_NAMED = $(LW_RESULTS)/1_2_yosys_names.v
$(LW_NAMED): $(LW_RESULTS)/1_2_yosys.v eco/launch_wait/register_names.py
	python3 eco/launch_wait/register_names.py $< $@

launch_wait-synth: $(LW_NAMED)

# The base's own netlist has no wide rows, which the renaming must refuse.
launch_wait-names-fault: $(SPARE_RESULTS)/$(SPARE_BASE)/1_2_yosys.v
	@if python3 eco/launch_wait/register_names.py $< $(LW_DIR)/names_fault.v > $(LW_DIR)/names_fault.log 2>&1; then \
	  echo "renaming passed on the base's netlist"; exit 1; \
	fi; echo "renaming failed as expected: $$(cat $(LW_DIR)/names_fault.log)"

# The script reads the base's final database alone and takes its
# constraints as they stand. The chains are the base's. A route that the
# script's four rounds leave with markers is finished by the second
# script in a session of its own.
LW_ROUTE_SCRIPT := eco/launch_wait/launch_wait_route.tcl
$(LW_RESULTS)/6_final.gds: $(LW_NAMED) $(LW_SCRIPT) $(LW_ROUTE_SCRIPT) | $(SPARE_RESULTS)/$(SPARE_ECO)/6_final.gds
	mkdir -p $(LW_LOGS) $(LW_REPORTS)
	rm -f $(LW_RESULTS)/6_eco_unrouted.odb $(LW_RESULTS)/6_1_fill.odb
	ECO_IN=$(SPARE_RESULTS)/$(SPARE_ECO) ECO_DB=6_final.odb ECO_OUT=$(LW_RESULTS) \
	  openroad -exit -no_splash -threads $(SPARE_CORES) $(LW_SCRIPT) \
	  2>&1 | tee $(LW_LOGS)/6_launch_wait.log
	if [ -f $(LW_RESULTS)/6_eco_unrouted.odb ]; then \
	  ECO_IN=$(SPARE_RESULTS)/$(SPARE_ECO) ECO_DB=6_final.odb ECO_OUT=$(LW_RESULTS) \
	    openroad -exit -no_splash -threads $(SPARE_CORES) $(LW_ROUTE_SCRIPT) \
	    2>&1 | tee $(LW_LOGS)/6_launch_wait_route.log; fi
	test -f $(LW_RESULTS)/6_1_fill.odb
	cp $(SPARE_RESULTS)/$(SPARE_ECO)/6_1_fill.sdc $(LW_RESULTS)/6_1_fill.sdc
	cp $(SPARE_REPORTS)/$(SPARE_BASE)/scan_chains.txt $(LW_REPORTS)/scan_chains.txt
	+$(LW_MAKE) flow-do-6_report flow-do-gds

launch_wait: $(LW_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ----------------------------------------------------------------------------

launch_wait-signoff: | $(LW_RESULTS)/6_final.gds
	signoff run $(LW_CONFIG) $(SIGNOFF_FLAGS) --out $(LW_SIGNOFF)

launch_wait-checks: | $(LW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory own-checks \
	  OWN_ODB=$(LW_RESULTS)/6_final.odb OWN_CHAINS=$(LW_REPORTS)/scan_chains.txt \
	  OWN_SIGNOFF=$(LW_SIGNOFF) OWN_CONFIG=$(LW_CONFIG) OWN_DESIGN=$(LW_SRC)/design.json \
	  OWN_VIEWS=$(CURDIR)/$(LW_DIR)/views OWN_WORK=$(LW_DIR)/checks \
	  CLOCK_ARGS="--signoff-dir $(LW_SIGNOFF) $(SP_LATENCY)"

# ----------------------------------------------------------------------------
# Continuous integration of the ECO
# ----------------------------------------------------------------------------

ci-launch_wait:
	$(MAKE) --no-print-directory -j1 launch_wait-bench launch_wait-copy-check launch_wait-copy-check-faults \
	  launch_wait-patch-check launch_wait-patch-check-faults

# One context line of the second patch changed, which the default fuzz of 2
# would accept, must make the check fail.
launch_wait-patch-check-faults:
	$(call CE_FRESH_COPY,$(LW_DRY_RUN)/moved)
	cat $(CE_PATCH) $(RW_PATCH) | patch -d $(LW_DRY_RUN)/moved -p1 --fuzz=0 --no-backup-if-mismatch > $(LW_DRY_RUN)/moved_first.log 2>&1
	sed -i 's#^  logic         status_full;$$#  logic         status_full;  // context changed#' $(LW_DRY_RUN)/moved/rtl/kmc.sv
	grep -q "context changed" $(LW_DRY_RUN)/moved/rtl/kmc.sv
	@if patch -d $(LW_DRY_RUN)/moved --dry-run --fuzz=0 -p1 < $(LW_PATCH) > $(LW_DRY_RUN)/moved.log 2>&1 && \
	   ! grep -q -i -e fuzz -e failed -e reject $(LW_DRY_RUN)/moved.log; then \
	  echo "patch check passed with a changed context line"; exit 1; \
	fi; echo "patch check failed as expected: $$(grep -m1 -i -e fuzz -e failed $(LW_DRY_RUN)/moved.log)"

# ----------------------------------------------------------------------------
# Layout picture with the clusters, the connected spares and the nets
# ----------------------------------------------------------------------------

LW_PNG ?= runs/launch_wait.png
launch_wait-picture: | $(LW_RESULTS)/6_final.gds
	openroad -exit -no_splash -no_init -python spare/spare_boxes.py -- \
	  $(LW_RESULTS)/6_final.odb $(LW_DIR)/marks.json $(LW_RESULTS)/6_eco_changes.txt
	$(PYTHON_EXE) flow/route_picture.py $(LW_RESULTS)/6_final.gds $(LW_PNG) $(LW_DIR)/marks.json
