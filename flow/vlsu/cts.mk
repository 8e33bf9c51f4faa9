# ============================================================================
# cts.mk : clock tree settings of the vlsu top
# ============================================================================

# The trunk, the root and the branches are placed by the hook, which also
# sets CTS_ARGS so that the tree builder works below the taps only.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export FLOW_LIB               = $(PROJECT_ROOT)/flow/lib

# A leaf buffer for each register that the tree builder left on an upper
# level (flow/vlsu/clock_leaves.tcl), then the feed stages set against the
# routed partition's tree, from its SS and FF views
export POST_CTS_EDIT_TCL     = $(TOP_FLOW)/clock_leaves.tcl $(TOP_FLOW)/clock_balance.tcl
export BANK_CLOCK_FILE       = $(BANK_CLOCK)
export BANK_CLOCK_FILE_FAST  = $(BANK_CLOCK_FAST)

# Port budgets against the whole design's mean clock arrival, which counts
# the partitions' registers (flow/lib/port_margin.tcl), in the tree step
# and the ECO round. The tree step's placement estimate put the reference
# register 2.4 ps after that mean at FF, the extraction of the routed tree
# 23.4 ps (runs/top_m6.rst), so the tree step's hold repair takes the
# difference, 21 ps, in addition.
export PORT_MARGIN         = 1
export PORT_HOLD_ALLOWANCE = 21

# Chains in falling order of clock arrival
export SCAN_ORDER = 1

# Repeater chains on wires whose far end the placement estimate puts over
# REPEATER_TARGET, one BUFx6f every 80 um. On the routed top of the
# release build at 869c215 the extraction read up to 2.2 times the
# placement estimate of the same database at SS (median 1.15 over the
# nets estimated above 100 ps), and the three nets over the 320 ps limit
# (343 to 352 ps) had been estimated at 170 to 232 ps after the tree, under
# the 250 ps target of that run (runs/release_1_0.rst).
export REPEATER_TCL    = $(TOP_FLOW)/repeaters.tcl
export REPEATER_TARGET = 150
export REPEATER_LENGTH = 100000
export REPEATER_SPAN   = 80
export REPEATER_CELL   = BUFx6f_ASAP7_75t_R
export REPEATER_HALO   = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# Repair margins for the tree and the global route. Extraction read up to
# 27 ps less setup slack and 30 to 50% more slew than the global route's
# estimate on this top.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN        = 20
