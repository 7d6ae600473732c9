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

# Flops' mean of clk at SS, on the placement estimate after the balance,
# that lands at release 1.1's 310.1 ps at sign-off. The grade's first
# trimmed tree stood at 339.6 ps here and at 323.4 ps at sign-off, 16.2 ps
# lower, so the target is 310.1 + 16.2 ps (flow/cts_balance.tcl,
# kmc_latency_trim).
export KMC_CLOCK_MEAN_PS = 326.3
