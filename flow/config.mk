# ============================================================================
# config.mk : ORFS design configuration for kmc
# ============================================================================

KMC_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
KMC_ROOT := $(patsubst %/,%,$(dir $(KMC_FLOW)))

export DESIGN_NAME     = kmc
export DESIGN_NICKNAME = kmc
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

KMC_RTL = kmc_sync.sv kmc_clock_gate.sv kmc_sram.sv kmc_command.sv \
          kmc_ucode_store.sv kmc_fetch.sv kmc_issue.sv kmc_scalar.sv \
          kmc_conditions.sv kmc_broadcast.sv kmc_counters.sv kmc_ring.sv kmc.sv
export VERILOG_FILES ?= $(addprefix $(KMC_ROOT)/rtl/,$(KMC_RTL))

# The flow SDC leaves scan_en free, so shift paths get hold repair too.
# SDC_FILE is unset after the tree is built, so the timing repair hook
# that follows it reads KMC_SDC_FILE.
export SDC_FILE     = $(KMC_ROOT)/constraints/kmc_flow.sdc
export KMC_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner, the flow repairs both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so it is overridden.
# DFFHQx4 has no scan twin and would otherwise take every flop. ICG is
# left free, so that each clock gate can be sized for its load.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# Hierarchy is kept so that the two broadcast copies are not merged and
# cells can be counted per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and ABC speed script miss 850 MHz by a wide margin
# at this size. ABC_AREA selects the script that maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# L outline, derived in doc/specification.rst: the bounding box with its
# top-right quadrant cut out as the notch. The die is the L itself, so the
# database blocks the notch on every layer and its rows follow the L. The
# core stands two rows in from every die edge, the notch edges too, so
# that rails and straps end inside it.
export KMC_WIDTH  = 349.056
export KMC_HEIGHT = 199.800
export KMC_NOTCH_X = 174.528
export KMC_NOTCH_Y = 99.900
export DIE_AREA   = 0 0 $(KMC_WIDTH) 0 $(KMC_WIDTH) $(KMC_NOTCH_Y) \
                    $(KMC_NOTCH_X) $(KMC_NOTCH_Y) $(KMC_NOTCH_X) $(KMC_HEIGHT) 0 $(KMC_HEIGHT)
export CORE_AREA  = 0.540 0.540 348.516 0.540 348.516 99.360 \
                    173.988 99.360 173.988 199.260 0.540 199.260

export IO_CONSTRAINTS      = $(KMC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(KMC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(KMC_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(KMC_FLOW)/taps.tcl
export PDN_TCL             = $(KMC_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock nets are routed on M5 to M7, as the tree was estimated on M5.
export MIN_CLK_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(KMC_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(KMC_FLOW)/resize_pre.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The stock arguments, with no non-default rule on the clock nets. With
# the double-spacing rule, the gated subtrees of the scalar registers (96
# parallel nets about 70 um long under the M5 and M6 straps) took global
# routes three to five times their extent, which made those registers up to
# 88 ps late at SS against the placement estimate (runs/tree_1.rst).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -apply_ndr none -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(KMC_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(KMC_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(KMC_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(KMC_FLOW)/grt_post.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(KMC_FLOW)/final_pre.tcl
