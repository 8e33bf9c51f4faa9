# ============================================================================
# config.mk : ORFS settings of the vlsu top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/vlsu

export DESIGN_NAME     = vlsu
export DESIGN_NICKNAME = vlsu
export PLATFORM        = asap7
export CORNER          = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/vlsu.sv
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/vlsu_func.sdc

# Mapping as in the bank. Flat RVT-only mapping with the stock adder map
# left 35 to 42 levels in the address generator and missed by 690 ps.
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# Bank partition views
# ----------------------------------------------------------------------------

include $(TOP_FLOW)/bank_views.mk

export ADDITIONAL_LEFS += $(BANK_LEF)
export ADDITIONAL_LIBS += $(BANK_LIB)
export ADDITIONAL_GDS  += $(BANK_GDS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lib/set_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die follows the partition outline: two rows of partitions, the spine
# and an edge channel above and below, rounded up to whole rows, and 2.2
# times as wide as it is high. The core is inset by four rows so that edge
# pins have room to escape.
export SPINE_HEIGHT = 56.16
export EDGE_CHANNEL = 2.7
export BANK_CHANNEL = 4.32
export EAST_CHANNEL = 6.48
CORE_INSET          = 1.08

DIE_SIZE := $(if $(wildcard $(BANK_LEF)),$(shell awk \
  -v spine=$(SPINE_HEIGHT) -v edge=$(EDGE_CHANNEL) -v inset=$(CORE_INSET) \
  '$$1 == "SIZE" { h = 0.27 * int((2 * $$4 + spine + 2 * edge) / 0.27 + 0.999); w = 2.2 * h; \
  printf "%.3f %.3f %.3f %.3f", w, h, w - inset, h - inset; exit }' $(BANK_LEF)))

export DIE_AREA  = 0 0 $(word 1,$(DIE_SIZE)) $(word 2,$(DIE_SIZE))
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) $(word 3,$(DIE_SIZE)) $(word 4,$(DIE_SIZE))

# Rows within 5.4 um of a partition side are removed, which empties the
# channels between partitions and the east channel. Rows there would be too
# short to carry a tap cell.
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 2.16

# Every flip-flop becomes its scan twin before the floorplan, as in the
# bank, so placement and timing see the scan netlist.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_swap.tcl

export FOOTPRINT_TCL  = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Package bumps: 50 um grid, first bump 25 um from the lower-left corner
export BUMP_PITCH  = 50
export BUMP_OFFSET = 25
export BUMP_PAD    = 16

export PDN_TCL      = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# Chains 0 to 31 run through the partitions. The top stitches 15 chains on
# clk and one on pclk after global placement.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl
export SCAN_CHAINS           = clk:32-46 pclk:47

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

include $(TOP_FLOW)/cts.mk

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The clock trunk, the root and the branches to the partitions and to the
# west block are routed on M6 and M7, as the plan puts them
# (flow/vlsu/route_layers.tcl, run before the global route). The platform's
# clock range, set at the floorplan, is M4 to M7, and with it the trunk and
# the west branch were routed on M4 and partly M2, 31 ps slower than the
# tree step's estimate (runs/top_window.rst).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export CLOCK_TRUNK_LAYERS   = M6-M7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
