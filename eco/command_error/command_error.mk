# ============================================================================
# command_error.mk : command error ECO on the release 1.0 database
# ============================================================================

CE_VARIANT := command_error
CE_DIR     := build/command_error
CE_SRC     := $(CE_DIR)/src
CE_PATCH   := eco/command_error/command_error.patch
CE_SCRIPT  := eco/command_error/command_error.tcl
CE_CONFIG  := signoff/kmc_command_error.toml
CE_SIGNOFF := $(SIGNOFF_OUT)/kmc_command_error
CE_RESULTS  = $(FLOW_WORK)/results/asap7/kmc/$(CE_VARIANT)
CE_LOGS     = $(FLOW_WORK)/logs/asap7/kmc/$(CE_VARIANT)
CE_REPORTS  = $(FLOW_WORK)/reports/asap7/kmc/$(CE_VARIANT)

# Release 1.0's chain report, written by the scan stitch at placement
BASE_CHAINS = $(FLOW_WORK)/reports/asap7/kmc/base/scan_chains.txt

.PHONY: command_error-src command_error-synth command_error command_error-signoff \
        command_error-checks command_error-bench command_error-patch-check \
        command_error-patch-check-faults

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The copy's design file, bench and model name the copy's own files, since
# sign-off and the bench run from the project root.
$(CE_SRC)/design.json: $(CE_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(CE_SRC)
	mkdir -p $(CE_SRC)/tests
	cp -r rtl tb model design.json $(CE_SRC)/
	cp -r tests/cases $(CE_SRC)/tests/
	patch -d $(CE_SRC) -p1 --quiet --no-backup-if-mismatch < $(CE_PATCH)
	cd $(CE_SRC) && python3 model/gen_cases.py
	sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(CE_SRC)/\1/#g' $(CE_SRC)/design.json
	sed -i -e 's#"tests/cases/"#"$(CE_SRC)/tests/cases/"#' $(CE_SRC)/tb/kmc_tb.sv

command_error-src: $(CE_SRC)/design.json

command_error-bench: $(CE_SRC)/design.json
	signoff run $(CE_CONFIG) --only design,bench --out $(CE_DIR)/bench

# The copy's patch step accepts fuzz without a word, so a change beside a
# hunk would alter release 1.1's bench unseen. On a fresh copy of the tree
# the patch must apply with offsets alone. The fault case changes one
# context line, which the default fuzz of 2 would accept.
CE_DRY_RUN = build/command_error/patch_check
CE_FRESH_COPY = rm -rf $(1) && mkdir -p $(1)/tests && cp -r rtl tb model design.json $(1)/ && \
                cp -r tests/cases $(1)/tests/
CE_APPLIES = patch -d $(1) --dry-run --fuzz=0 -p1 < $(CE_PATCH) > $(1).log 2>&1 && \
             ! grep -q -i -e fuzz -e failed -e reject -e malformed $(1).log

command_error-patch-check:
	$(call CE_FRESH_COPY,$(CE_DRY_RUN)/tree)
	@if $(call CE_APPLIES,$(CE_DRY_RUN)/tree); then \
	  echo "release 1.1's patch applies with offsets only: $$(grep -c offset $(CE_DRY_RUN)/tree.log) hunks moved"; \
	else cat $(CE_DRY_RUN)/tree.log; echo "release 1.1's patch needs fuzz or fails"; exit 1; fi

command_error-patch-check-faults:
	$(call CE_FRESH_COPY,$(CE_DRY_RUN)/moved)
	sed -i 's#^  real ring_edge_time = 0.0;$$#  real ring_edge_time = 0.0;  // context changed#' $(CE_DRY_RUN)/moved/tb/kmc_tb.sv
	grep -q "context changed" $(CE_DRY_RUN)/moved/tb/kmc_tb.sv
	@if $(call CE_APPLIES,$(CE_DRY_RUN)/moved); then \
	  echo "patch check passed with a changed context line"; exit 1; \
	fi; echo "patch check failed as expected: $$(grep -m1 -i -e fuzz -e failed $(CE_DRY_RUN)/moved.log)"

# ----------------------------------------------------------------------------
# Synthesis of the copy with the flow's settings
# ----------------------------------------------------------------------------

CE_VERILOG = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(CE_SRC)/design.json"))["files"]))' 2>/dev/null)

$(CE_RESULTS)/1_2_yosys.v: $(CE_SRC)/design.json
	$(MAKE) FLOW_VARIANT=$(CE_VARIANT) FLOW_ARGS="VERILOG_FILES='$(CE_VERILOG)'" synth

command_error-synth: $(CE_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# ECO on the release 1.0 database
# ----------------------------------------------------------------------------

# The start is the final database of release 1.0 (FINAL_RESULTS). Only the
# new cells' nets and the nets that the router must move are routed again.
# The session reads the parasitics of release 1.0's sign-off run. Without
# them it extracts the routed database itself, and the router then reported
# 2.18 million markers against unchanged wires and crashed (runs
# command_error_1 and command_error_2). The route runs at the repair
# round's 8 threads.
RELEASE_SPEF = $(SIGNOFF_OUT)/kmc/parasitics
$(CE_RESULTS)/6_final.gds: $(CE_RESULTS)/1_2_yosys.v $(CE_SCRIPT) | $(FINAL_RESULTS)/6_final.gds
	test -f $(RELEASE_SPEF)/SS.spef -a -f $(RELEASE_SPEF)/FF.spef
	mkdir -p $(CE_LOGS) $(CE_REPORTS)
	ECO_IN=$(FINAL_RESULTS) ECO_DB=6_final.odb ECO_OUT=$(CE_RESULTS) ECO_CHAINS_IN=$(BASE_CHAINS) \
	  ECO_SPEF_SLOW=$(RELEASE_SPEF)/SS.spef ECO_SPEF_FAST=$(RELEASE_SPEF)/FF.spef \
	  KMC_SDC_FILE="$(CURDIR)/constraints/kmc_func.sdc $(CURDIR)/constraints/kmc_flow.sdc" \
	  FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) $(CE_SCRIPT) \
	  2>&1 | tee $(CE_LOGS)/6_command_error.log
	cp $(CE_RESULTS)/scan_chains.txt $(CE_REPORTS)/scan_chains.txt
	$(MAKE) FLOW_VARIANT=$(CE_VARIANT) flow-do-6_report flow-do-gds

command_error: $(CE_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ----------------------------------------------------------------------------

command_error-signoff: | $(CE_RESULTS)/6_final.gds
	signoff run $(CE_CONFIG) $(SIGNOFF_FLAGS) --out $(CE_SIGNOFF)

command_error-checks: | $(CE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory own-checks \
	  OWN_ODB=$(CE_RESULTS)/6_final.odb OWN_CHAINS=$(CE_REPORTS)/scan_chains.txt \
	  OWN_SIGNOFF=$(CE_SIGNOFF) OWN_CONFIG=$(CE_CONFIG) OWN_DESIGN=$(CE_SRC)/design.json \
	  OWN_VIEWS=$(CURDIR)/$(CE_DIR)/views OWN_WORK=$(CE_DIR)/checks
