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

export HOLD_SLACK_MARGIN      = 10
