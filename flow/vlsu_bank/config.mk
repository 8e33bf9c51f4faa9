# ============================================================================
# config.mk : ORFS settings of the bank partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW    := $(PROJECT_ROOT)/flow/vlsu_bank
FLOW_LIB     := $(PROJECT_ROOT)/flow/lib
FAKERAM      := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = vlsu_bank
export DESIGN_NICKNAME = vlsu_bank
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

include $(BANK_FLOW)/rtl.mk

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(BANK_RTL))
export VERILOG_TOP_PARAMS = SQ_DEPTH $(SQ_DEPTH)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/vlsu_bank_func.sdc

export ADDITIONAL_LEFS = $(FAKERAM)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FAKERAM)/lib/NLDM/fakeram_256x64.lib

# Mapping at the slow corner. The first Vt gives the flip-flops and the
# clock buffers.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Every module keeps its name, so cells can be counted by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) and ABC's generic pass left 20,000-cell
# ASAP7 blocks well short of 800 MHz, so both are turned off.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_LIB)/set_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized from the scan netlist, so the flip-flops are swapped
# before the floorplan is made.
export PRE_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl

# The routed partition is at 54% with its tree, hold buffers and repair.
# The clock-tree trial of this netlist (runs/bank_straight.rst) gave
# 2,820 um2 of standard cells after global route and its repair, taken as
# 2,835 um2 routed. With 2,809 um2 of macros that is a core of 10,452 um2,
# 346 rows (93.42 um) high and 2,072 sites (111.888 um) wide, 1.198:1. The
# die adds 2.16 um on every side: 116.208 by 97.74 um, 11,358 um2.
export CORE_AREA = 2.16 2.16 114.048 95.58
export DIE_AREA  = 0 0 116.208 97.74

export FOOTPRINT_TCL       = $(BANK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/floorplan.tcl
export PDN_TCL             = $(BANK_FLOW)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# Four chains on clk, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export SCAN_CHAINS           = clk:0-3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_LIB)/macro_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_LIB)/post_cts.tcl
export SCAN_ORDER             = 1
export RAIL_MOVES             = 1
export FLOW_SDC               = $(SDC_FILE)
export FLOW_LIB

export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
