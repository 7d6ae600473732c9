# ============================================================================
# config.mk : ORFS design configuration for the spare-cell base
# ============================================================================

SPARE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(SPARE_FLOW_DIR)/../flow/config.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The base's copy (make spare-src): release 1.1's RTL with the command
# error patch and the ring write patch. The constraints are the
# repository's.
SPARE_SRC := $(KMC_ROOT)/build/spare/src

export VERILOG_FILES = $(addprefix $(SPARE_SRC)/rtl/,$(KMC_RTL))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare clusters are placed after global placement and ahead of the scan
# stitch. Every register lies within its clock's Manhattan reach of a
# cluster with flops of that clock (KMC Specification, section 13.2).
export POST_GLOBAL_PLACE_TCL   = $(SPARE_FLOW_DIR)/place_post.tcl
export KMC_SPARE_REACH_CLK_UM  = 40
export KMC_SPARE_REACH_RING_UM = 100
export KMC_SPARE_MARGIN_UM     = 5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Flops' mean of clk at SS on the placement estimate after the balance.
# The spares' flops and buffers load the root more than release 1.0's
# tree did, so the estimate is aimed 12.6 ps below its 335.6 ps to bring
# the mean at sign-off near release 1.1's 310.1 ps.
export KMC_CLOCK_MEAN_PS = 323.0

# Each bank is balanced against the flops' mean at SS less this lead, on
# the placement estimate (flow/cts_balance.tcl, anchored bank balance). On
# the base's placement the banks' lead grew from that estimate to
# sign-off's extraction by 17.6 ps at SS and 11.8 at FF on the mean of
# the eight banks (9 to 27 ps by bank, run spare_2), and it falls by about
# 3 ps from SS to FF on the estimate, so a lead of 5 ps here puts the
# 0 to 35 ps window's two margins about level (SS near 23, FF near 14).
export KMC_SRAM_LEAD_PS = 5.0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(SPARE_FLOW_DIR)/final_pre.tcl
