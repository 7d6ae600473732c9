# ============================================================================
# speed_950.mk : 950 MHz speed grade of release 1.1
# ============================================================================

SP_DIR         := build/speed_950
SP_SRC         := $(SP_DIR)/src
SP_PATCH       := grades/speed_950/speed_950.patch
SP_CONFIG      := signoff/kmc_speed_950.toml
SP_FLOW_CONFIG := $(CURDIR)/grades/speed_950/config.mk
SP_WORK        := $(CURDIR)/$(SP_DIR)/flow
SP_RESULTS      = $(SP_WORK)/results/asap7/kmc
SP_REPORTS      = $(SP_WORK)/reports/asap7/kmc
SP_SIGNOFF     := $(SIGNOFF_OUT)/kmc_speed_950
SP_PRE_ECO     := $(SIGNOFF_OUT)/speed_950_pre_eco

# The grade's chain runs beside release 1.0's, so it has a thread count of
# its own, pinned for every stage, detailed routing included.
SP_CORES := 7

# Variants: the routed database, the threshold-voltage swap on it and the
# repair round after that, which is the grade's final database.
SP_BASE := speed_950
SP_VT   := speed_950_vt
SP_ECO  := speed_950_eco

SP_MAKE = $(MAKE) --no-print-directory FLOW_CONFIG=$(SP_FLOW_CONFIG) FLOW_WORK=$(SP_WORK) \
          FLOW_CORES=$(SP_CORES) ROUTE_CORES=$(SP_CORES) \
          KMC_CONSTRAINTS=$(CURDIR)/$(SP_SRC)/constraints

.PHONY: speed_950-src speed_950-bench speed_950-synth speed_950-place speed_950-early \
        speed_950-flow-check speed_950-sdc-check speed_950-sdc-check-placed speed_950-sdc-check-faults \
        speed_950 speed_950-chain ci-speed_950 \
        speed_950-signoff speed_950-checks speed_950-clock-faults speed_950-sweep \
        speed_950-sweep-faults

# ----------------------------------------------------------------------------
# Copy of the sources
# ----------------------------------------------------------------------------

# Release 1.1's patched copy with the constraints, and the grade's patch on
# top. The bench, its cases and the model are release 1.1's.
$(SP_SRC)/design.json: $(SP_PATCH) $(CE_PATCH) design.json \
                       $(wildcard rtl/*.sv tb/*.sv model/*.py constraints/*.sdc)
	rm -rf $(SP_SRC)
	mkdir -p $(SP_SRC)/tests
	cp -r rtl tb model constraints design.json $(SP_SRC)/
	cp -r tests/cases $(SP_SRC)/tests/
	patch -d $(SP_SRC) -p1 --quiet --no-backup-if-mismatch < $(CE_PATCH)
	patch -d $(SP_SRC) -p1 --quiet --no-backup-if-mismatch < $(SP_PATCH)
	cd $(SP_SRC) && python3 model/gen_cases.py
	sed -i -e 's#"\(rtl\|tb\|tests\|model\|constraints\)/#"$(SP_SRC)/\1/#g' $(SP_SRC)/design.json
	sed -i -e 's#"tests/cases/"#"$(SP_SRC)/tests/cases/"#' $(SP_SRC)/tb/kmc_tb.sv

speed_950-src: $(SP_SRC)/design.json

speed_950-bench: $(SP_SRC)/design.json
	signoff run $(SP_CONFIG) --only lock,design,bench,coverage,mutants --out $(SP_DIR)/bench

# ----------------------------------------------------------------------------
# Period sweep of the bench
# ----------------------------------------------------------------------------

# Every run of the grade's copy at 14 core periods from 1.000 to 1.300 ns.
# The fault case takes the ring probe's stretch out of a fresh copy of the
# tree, and the sweep must then fail on the guard at 1.052 ns and at two
# other periods at least.
SP_SWEEP       = scripts/ring_sweep.sh --design $(SP_SRC)/design.json
SP_SWEEP_FAULT = $(SP_DIR)/sweep_fault
SP_SWEEP_PATCH = tests/cases/bench_no_stretch.patch

speed_950-sweep: $(SP_SRC)/design.json
	$(SP_SWEEP) --work $(SP_DIR)/sweep | tee $(SP_DIR)/sweep.txt

speed_950-sweep-faults:
	rm -rf $(SP_SWEEP_FAULT) && mkdir -p $(SP_SWEEP_FAULT)/tree/tests
	cp -r Makefile rtl tb model constraints design.json eco grades spare scripts $(SP_SWEEP_FAULT)/tree/
	cp -r tests/cases $(SP_SWEEP_FAULT)/tree/tests/
	patch -d $(SP_SWEEP_FAULT)/tree -p1 --fuzz=0 < $(SP_SWEEP_PATCH)
	$(MAKE) --no-print-directory -C $(SP_SWEEP_FAULT)/tree speed_950-src > $(SP_SWEEP_FAULT)/src.log
	cd $(SP_SWEEP_FAULT)/tree && $(SP_SWEEP) --work build/sweep > ../sweep.txt 2>&1 || true
	@guard=$$(grep -c 'FAIL .*ring edge within 10 ps of a core edge' $(SP_SWEEP_FAULT)/sweep.txt || true); \
	if ! grep -q '^SWEEP FAIL' $(SP_SWEEP_FAULT)/sweep.txt \
	   || ! grep -q '^1.052 .*ring edge within 10 ps of a core edge' $(SP_SWEEP_FAULT)/sweep.txt \
	   || [ "$$guard" -lt 3 ]; then \
	  tail -20 $(SP_SWEEP_FAULT)/sweep.txt; echo "sweep without the stretch failed on the guard in $$guard runs"; exit 1; \
	fi; \
	echo "sweep failed as expected without the stretch, on the guard in $$guard runs: \
	$$(awk '/ring edge within 10 ps/ { print $$1 }' $(SP_SWEEP_FAULT)/sweep.txt | paste -sd' ')"

# ----------------------------------------------------------------------------
# Flow of the grade
# ----------------------------------------------------------------------------

speed_950-synth: $(SP_SRC)/design.json
	+$(SP_MAKE) FLOW_VARIANT=$(SP_BASE) synth

speed_950-place: $(SP_SRC)/design.json
	+$(SP_MAKE) FLOW_VARIANT=$(SP_BASE) synth floorplan place

speed_950-early: speed_950-place
	signoff run $(SP_CONFIG) --early $(SP_RESULTS)/$(SP_BASE)/3_place.odb --out $(SIGNOFF_OUT)/speed_950_early

speed_950-flow-check: speed_950-place
	openroad -exit -no_splash -no_init -python $(CURDIR)/scripts/check_floorplan.py -- \
	  --odb $(SP_RESULTS)/$(SP_BASE)/3_place.odb --config $(FLOW_CONFIG) \
	  --floorplan $(SP_RESULTS)/$(SP_BASE)/2_floorplan.odb

# The chain of release 1.0 at the grade's period: route, sign-off timing of
# the routed database, threshold-voltage swap and repair round. The
# sub-makes are marked with + so that make -n lists their steps.
$(SP_RESULTS)/$(SP_ECO)/6_final.gds: $(SP_SRC)/design.json
	+$(SP_MAKE) FLOW_VARIANT=$(SP_BASE) synth floorplan place cts grt route finish
	-signoff run $(SP_CONFIG) -D variant=$(SP_BASE) --only timing --out $(SP_PRE_ECO)
	test -f $(SP_PRE_ECO)/parasitics/SS.spef -a -f $(SP_PRE_ECO)/parasitics/FF.spef
	+$(SP_MAKE) FLOW_VARIANT=$(SP_BASE) vt-swap VT_VARIANT=$(SP_VT) VT_SIGNOFF=$(SP_PRE_ECO)
	+$(SP_MAKE) FLOW_VARIANT=$(SP_VT) eco ECO_VARIANT=$(SP_ECO) ECO_STEPS='design setup hold' \
	  ECO_ROUTE=incremental ECO_SIGNOFF=$(SP_PRE_ECO)

speed_950: $(SP_RESULTS)/$(SP_ECO)/6_final.gds

speed_950-chain:
	$(MAKE) --no-print-directory -j1 speed_950

# ----------------------------------------------------------------------------
# Period in every stage
# ----------------------------------------------------------------------------

# Each stage's written SDC must give clk the grade's period, and each log
# that names a constraints file must name the copy's.
SDC_CHECK = python3 scripts/check_stage_sdc.py --period 1052 --constraints $(CURDIR)/$(SP_SRC)/constraints
speed_950-sdc-check:
	$(SDC_CHECK) --work $(SP_WORK) --variants $(SP_BASE) $(SP_VT) $(SP_ECO)

speed_950-sdc-check-placed: speed_950-place
	$(SDC_CHECK) --work $(SP_WORK) --variants $(SP_BASE) --stages placement

# Release 1.0's placement read the root SDC, so the check must fail on it.
speed_950-sdc-check-faults:
	@if $(SDC_CHECK) --work $(FLOW_WORK) --variants base --stages placement > $(SP_DIR)/sdc_fault.log 2>&1; then \
	  echo "stage check passed on stages that read the root SDC"; exit 1; \
	fi; \
	echo "stage check failed as expected: $$(grep -m1 FAIL $(SP_DIR)/sdc_fault.log)"

# ----------------------------------------------------------------------------
# Sign-off and own checks of the grade
# ----------------------------------------------------------------------------

# The frozen check starts from release 1.1's final database.
speed_950-signoff: | $(SP_RESULTS)/$(SP_ECO)/6_final.gds $(CE_RESULTS)/6_final.gds
	signoff run $(SP_CONFIG) $(SIGNOFF_FLAGS) --out $(SP_SIGNOFF)

# The clock report also compares the flops' mean of each clock with release
# 1.1's table, 10 ps either way at each corner.
SP_LATENCY = --latency-reference $(CURDIR)/runs/command_error_3_clock_groups.csv --latency-tolerance 10
speed_950-checks: | $(SP_RESULTS)/$(SP_ECO)/6_final.gds
	$(MAKE) --no-print-directory own-checks \
	  OWN_ODB=$(SP_RESULTS)/$(SP_ECO)/6_final.odb OWN_CHAINS=$(SP_REPORTS)/$(SP_BASE)/scan_chains.txt \
	  OWN_SIGNOFF=$(SP_SIGNOFF) OWN_CONFIG=$(SP_CONFIG) OWN_DESIGN=$(SP_SRC)/design.json \
	  OWN_VIEWS=$(CURDIR)/$(SP_DIR)/views OWN_WORK=$(SP_DIR)/checks \
	  CLOCK_ARGS="--signoff-dir $(SP_SIGNOFF) $(SP_LATENCY)"
	$(MAKE) --no-print-directory speed_950-sdc-check
	$(MAKE) --no-print-directory speed_950-sweep

# A table whose means stand 11 ps off must fail the comparison.
speed_950-clock-faults:
	mkdir -p $(SP_DIR)
	awk -F, 'BEGIN { OFS = "," } $$2 == "flops" || $$2 == "ring" { $$6 = $$6 + 11 } { print }' \
	  runs/command_error_3_clock_groups.csv > $(SP_DIR)/latency_shifted.csv
	@if python3 scripts/latency_compare.py --reference $(SP_DIR)/latency_shifted.csv --tolerance 10 \
	      runs/command_error_3_clock_groups.csv > $(SP_DIR)/latency_fault.log 2>&1; then \
	  echo "latency comparison passed with means 11 ps off"; exit 1; \
	fi; \
	echo "latency comparison failed as expected: $$(grep -m1 FAIL $(SP_DIR)/latency_fault.log)"

# ----------------------------------------------------------------------------
# Continuous integration of the grade
# ----------------------------------------------------------------------------

ci-speed_950:
	$(MAKE) --no-print-directory -j1 speed_950-bench speed_950-sweep speed_950-sweep-faults \
	  speed_950-early speed_950-flow-check speed_950-sdc-check-placed speed_950-clock-faults
