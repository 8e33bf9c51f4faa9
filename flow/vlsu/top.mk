# ============================================================================
# top.mk : floorplan and placement targets of the vlsu top
# ============================================================================

TOP_FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_FLOW_DIR)/bank_views.mk

TOP_CONFIG     ?= $(abspath $(TOP_FLOW_DIR)/config.mk)
TOP_PLACE_WORK ?= build/flow/vlsu
# Placement, the tree and the router give results that depend on the thread
# count, so every stage of the top runs on twelve.
TOP_THREADS     = 12
TOP_PLACED      = $(TOP_PLACE_WORK)/results/asap7/vlsu/base
TOP_REPORT_DIR  = $(TOP_PLACE_WORK)/reports/asap7/vlsu/base/place
TOP_FLOW_ORFS   = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_PLACE_WORK)) \
                  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(DONT_USE)" $(if $(TOP_NETLIST),SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)))

# The top is laid out from the netlist of its own synthesis run, with the
# banks as black boxes.
TOP_NETLIST ?= build/flow/vlsu/results/asap7/vlsu/early/synth.v

.PHONY: floorplan-top place-top report-top picture-top check-top-floorplan cts-top route-top final-top eco-top

TOP_STAMPS = $(TOP_PLACE_WORK)/stamps
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG)@Floorplan $(TOP_CONFIG)@Power_grid $(TOP_CONFIG)@Bank_partition_views \
                       $(TOP_FLOW_DIR)/floorplan.tcl $(TOP_FLOW_DIR)/pins.tcl $(TOP_FLOW_DIR)/pdn.tcl \
                       $(TOP_FLOW_DIR)/bumps.tcl flow/lib/scan_swap.tcl $(BANK_LEF) $(BANK_LIB) $(BANK_LIB_FAST)
TOP_PLACE_INPUTS     = $(TOP_CONFIG)@Placement flow/lib/scan_stitch.tcl flow/lib/set_rc.tcl
TOP_CTS_INPUTS       = $(TOP_FLOW_DIR)/cts.mk $(TOP_FLOW_DIR)/clock_trunk.tcl $(TOP_FLOW_DIR)/clock_leaves.tcl \
                       $(TOP_FLOW_DIR)/clock_balance.tcl \
                       $(TOP_FLOW_DIR)/repeaters.tcl flow/lib/post_cts.tcl flow/lib/scan_order.tcl \
                       flow/lib/port_margin.tcl $(BANK_CLOCK) $(BANK_CLOCK_FAST)
TOP_ROUTE_INPUTS     = $(TOP_CONFIG)@Routing $(TOP_FLOW_DIR)/route_layers.tcl \
                       TOP_ROUTE_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN)
TOP_FINAL_INPUTS     = $(TOP_CONFIG)@Reports $(TOP_FLOW_DIR)/layer_rc.tcl

$(TOP_STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS)

floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done report-top picture-top check-top-floorplan
cts-top: $(TOP_STAMPS)/cts.done
route-top: $(TOP_STAMPS)/route.done
final-top: $(TOP_STAMPS)/final.done

$(TOP_STAMPS)/floorplan.done: $(TOP_SYNTH_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.sha
	@rm -f $(@:.done=.time)
	@test -f $(TOP_NETLIST) || { echo "floorplan-top: no netlist $(TOP_NETLIST)"; exit 1; }
	$(STAGE_TIME) $(TOP_FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(TOP_FLOW_ORFS) do-place
	touch $@

report-top picture-top check-top-floorplan: $(TOP_STAMPS)/place.done

# The picture reads the DEF that report-top writes.
picture-top: report-top

# Timing with placement parasitics, then a global route of the placed
# database for the congestion map
report-top:
	$(TOP_FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/lib/report_timing.tcl) \
	  REPORT_STAGE=3_place REPORT_DIR=$(abspath $(TOP_REPORT_DIR))
	$(TOP_FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/lib/congestion.tcl) \
	  REPORT_STAGE=3_place REPORT_DIR=$(abspath $(TOP_REPORT_DIR))

picture-top:
	klayout -zz -r $(TOP_FLOW_DIR)/picture.py \
	  -rd def=$(TOP_REPORT_DIR)/3_place.def \
	  -rd bank_lef=$(BANK_LEF) \
	  -rd congestion=$(TOP_REPORT_DIR)/congestion.rpt \
	  -rd png=$(TOP_REPORT_DIR)/3_place.png

check-top-floorplan:
	openroad -python -exit scripts/check_top_floorplan.py \
	  --odb $(TOP_PLACED)/3_place.odb --config $(TOP_FLOW_DIR)/config.mk

# Clock tree with the trunk, the feed balance, the chain order and the
# planned repeaters (flow/lib/post_cts.tcl), then routing and the final
# database with its GDS, which holds the partitions' GDS
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(TOP_FLOW_ORFS) do-cts
	touch $@

# The global route step's slew repair takes a margin of 40% of the limit.
# Extraction reads far more slew than that step's estimate on the
# crossbar's long nets in u_return: 377.6 ps against the 320 ps limit with
# a margin of 20% (run m6), and 388.3 ps with 30% (run m6d) on a BUFx3 net
# of 15 loads, whose placement estimate was 234.0 ps (runs/top_m6.rst).
TOP_ROUTE_SLEW_MARGIN = 40

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(TOP_FLOW_ORFS) SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) do-route
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(TOP_FLOW_ORFS) do-finish
	$(STAGE_TIME) $(TOP_FLOW_ORFS) do-gds
	touch $@

# One ECO round on the routed top, in a variant of its own that then takes
# the flow's final report and GDS steps: threshold-voltage swaps between
# the kit's R, L and SL cells, which have the same size, pins and
# obstructions (flow/vlsu/eco_vt.tcl), so no wire changes and the routed
# database's extraction stays valid. Setup, slew and hold are repaired
# with the port budgets of the tree step (flow/lib/port_margin.tcl).
# Rounds with buffers did not converge on this top: an incremental route
# stayed at 1,864 violations in the crossbar, and a fresh route of every
# net (69 min) moved setup and hold by as much as it repaired
# (runs/top_window.rst).
TOP_ECO_RESULTS  = $(TOP_PLACE_WORK)/results/asap7/vlsu/eco
#
# The column stages of the partitions' clock pins take a slower threshold
# voltage first (VT_CLOCK_SWAPS). The partitions' SRAM clock pins are the
# earliest sinks of the whole tree, about 40 ps before the partitions'
# registers, and the tree step (clock_balance.tcl) can make the top's
# feeds shorter but cannot delay the partitions' clock pins, so the feed
# of the large clock gates, cut to its last stage, stays late
# (runs/skew_window.rst). On the routed top of the sign-off run at 002abc0, flat timing put macro 2 of
# bank 0 at 470.4 ps and the top's latest register (u_broadcast) at
# 572.0 ps at SS: a skew of 101.6 ps against 100 ps. The same flat timing
# with the swaps below applied to that database (runs/skew_trial.tcl) put the
# earliest sink at 482.0 ps (SRAM clock pins of banks 2 and 6), the
# partitions' latest register at 570.5 ps and the top's at 572.0 ps, skew
# 90.1 ps at SS and 86.7 ps at FF, with setup and hold unchanged within
# 0.3 ps. Columns 0 and 1 (banks 0, 1, 4, 5) go to R, columns 2 and 3
# (banks 2, 3, 6, 7), whose sinks were 5 to 10 ps later, to L.
TOP_ECO_SETTINGS = VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=4 VT_HOLD_GUARD=1 VT_PASSES=12 \
                   VT_CLOCK_SWAPS="clock_column_0:R clock_column_1:R clock_column_2:L clock_column_3:L"
TOP_ECO_INPUTS   = $(TOP_FLOW_DIR)/eco_vt.tcl flow/lib/port_margin.tcl $(BANK_LIB) $(BANK_LIB_FAST) \
                   $(BANK_CLOCK) $(BANK_CLOCK_FAST) $(TOP_ECO_SETTINGS)

eco-top: $(TOP_STAMPS)/eco.done

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/eco.sha
	@rm -f $(@:.done=.time)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_PLACED)/6_final.odb $(TOP_PLACED)/6_final.sdc $(TOP_ECO_RESULTS)/
	$(STAGE_TIME) $(TOP_FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/eco_vt.tcl) \
	  $(TOP_ECO_SETTINGS) ECO_SPEF=$(abspath $(TOP_PLACED))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(STAGE_TIME) $(TOP_FLOW_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@
