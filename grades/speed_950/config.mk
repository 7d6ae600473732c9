# ============================================================================
# config.mk : ORFS design configuration for the speed_950 grade
# ============================================================================

SPEED_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(SPEED_DIR)/../../flow/config.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The grade's copy (make speed_950-src): release 1.1's RTL with the
# command error patch, and constraints at the grade's period.
SPEED_SRC := $(KMC_ROOT)/build/speed_950/src

export VERILOG_FILES = $(addprefix $(SPEED_SRC)/rtl/,$(KMC_RTL))
export SDC_FILE      = $(SPEED_SRC)/constraints/kmc_flow.sdc
export KMC_SDC_FILE  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Flops' mean of clk at SS that release 1.0's tree had after its balance
# (placement estimate), which sign-off put at 310.1 ps. The grade's tree is
# trimmed at its root to it, so that a die balanced to release 1.1 keeps
# its balance (flow/cts_balance.tcl, kmc_latency_trim).
export KMC_CLOCK_MEAN_PS = 335.6
