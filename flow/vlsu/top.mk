# ============================================================================
# top.mk : floorplan and placement targets of the vlsu top
# ============================================================================

TOP_FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_FLOW_DIR)/bank_views.mk

TOP_CONFIG     ?= $(abspath $(TOP_FLOW_DIR)/config.mk)
TOP_PLACE_WORK ?= build/flow/vlsu
TOP_THREADS    ?= 4
TOP_PLACED      = $(TOP_PLACE_WORK)/results/asap7/vlsu/base
TOP_REPORT_DIR  = $(TOP_PLACE_WORK)/reports/asap7/vlsu/base/place
TOP_FLOW_ORFS   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_PLACE_WORK)) \
                  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(DONT_USE)" $(if $(TOP_NETLIST),SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)))

# The top is laid out from the netlist of its own synthesis run, with the
# banks as black boxes.
TOP_NETLIST ?= build/flow/vlsu/results/asap7/vlsu/early/synth.v

.PHONY: floorplan-top place-top report-top picture-top check-top-floorplan cts-top route-top final-top eco-top \
        eco-top-final eco-top-last

floorplan-top:
	@test -f $(TOP_NETLIST) || { echo "floorplan-top: no netlist $(TOP_NETLIST)"; exit 1; }
	$(TOP_FLOW_ORFS) floorplan

place-top:
	$(TOP_FLOW_ORFS) place
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/top.mk report-top picture-top check-top-floorplan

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

# Clock tree, routing, and the final database with its GDS, which holds
# the partitions' GDS
cts-top:
	$(TOP_FLOW_ORFS) do-cts

route-top:
	$(TOP_FLOW_ORFS) do-route

final-top:
	$(TOP_FLOW_ORFS) do-finish
	$(TOP_FLOW_ORFS) do-gds

# Net names and supply ties of the clock trunk on the routed top, in a
# variant of its own that then takes the flow's final report and GDS steps
TOP_ECO_RESULTS    = $(TOP_PLACE_WORK)/results/asap7/vlsu/base_eco
TOP_TIMING_RESULTS = $(TOP_PLACE_WORK)/results/asap7/vlsu/timing_eco
TOP_GRID_RESULTS   = $(TOP_PLACE_WORK)/results/asap7/vlsu/grid_eco
TOP_FINAL_RESULTS  = $(TOP_PLACE_WORK)/results/asap7/vlsu/final_eco
TOP_LAST_RESULTS   = $(TOP_PLACE_WORK)/results/asap7/vlsu/last_eco
TOP_SUPPLY_RESULTS = $(TOP_PLACE_WORK)/results/asap7/vlsu/supply_eco
TOP_VT_RESULTS     = $(TOP_PLACE_WORK)/results/asap7/vlsu/vt_eco
TOP_SLEW_RESULTS   = $(TOP_PLACE_WORK)/results/asap7/vlsu/slew_eco
TOP_CLOSE_RESULTS  = $(TOP_PLACE_WORK)/results/asap7/vlsu/close_eco
TOP_REPEAT_RESULTS = $(TOP_PLACE_WORK)/results/asap7/vlsu/repeater_eco
TOP_HOLD_RESULTS   = $(TOP_PLACE_WORK)/results/asap7/vlsu/hold_eco
TOP_STAMPS         = $(TOP_PLACE_WORK)/stamps

eco-top: $(TOP_STAMPS)/hold_eco.done

$(TOP_STAMPS)/base_eco.done: $(TOP_PLACED)/6_final.odb $(TOP_FLOW_DIR)/eco_trunk.tcl
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_STAMPS)
	cp $(TOP_PLACED)/6_final.odb $(TOP_PLACED)/6_final.sdc $(TOP_ECO_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=base_eco run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/eco_trunk.tcl) \
	  RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=base_eco do-6_report do-gds
	touch $@

# Timing, slew and scan_out buffers on the trunk-fixed top, and a clock
# delay on one port register. Both corners read the one SPEF of the final
# report, since the kit has a single extraction model.
TOP_TIMING_INPUTS = flow/lib/eco.tcl $(TOP_FLOW_DIR)/eco_edits.tcl

# The router's result depends on its thread count, so the rounds that
# route are pinned to the count they were run with.
$(TOP_STAMPS)/timing_eco.done: TOP_THREADS = 8
$(TOP_STAMPS)/final_eco.done $(TOP_STAMPS)/last_eco.done $(TOP_STAMPS)/slew_eco.done: TOP_THREADS = 12

$(TOP_STAMPS)/timing_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_TIMING_INPUTS)

$(TOP_STAMPS)/timing_eco.done: $(TOP_STAMPS)/base_eco.done $(TOP_STAMPS)/timing_eco.sha
	mkdir -p $(TOP_TIMING_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_TIMING_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=timing_eco run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) \
	  ECO_EDIT_TCL=$(abspath $(TOP_FLOW_DIR)/eco_edits.tcl) \
	  ECO_SPEF_SLOW=$(abspath $(TOP_ECO_RESULTS))/6_final.spef \
	  ECO_SPEF_FAST=$(abspath $(TOP_ECO_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=timing_eco do-6_report do-gds
	touch $@

# The supply grid drawn again above the signal layers. No wire changes, so
# the database goes straight to the final report and GDS.
TOP_GRID_INPUTS = $(TOP_FLOW_DIR)/eco_grid.tcl $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/bumps.tcl

$(TOP_STAMPS)/grid_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_GRID_INPUTS)

$(TOP_STAMPS)/grid_eco.done: $(TOP_STAMPS)/timing_eco.done $(TOP_STAMPS)/grid_eco.sha
	mkdir -p $(TOP_GRID_RESULTS)
	cp $(TOP_TIMING_RESULTS)/6_final.odb $(TOP_TIMING_RESULTS)/6_final.sdc $(TOP_GRID_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=grid_eco run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/eco_grid.tcl) \
	  RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=grid_eco do-6_report do-gds
	touch $@

# A second round on the finished grid: the clock feeds rebalanced against
# the routed banks, and timing repair with margins on slew and setup after
# the partition views gained their pin slew limit. Incremental routes of
# this round stopped on DRT-1231 (runs/top_final_eco.rst), so every signal
# net is routed again from a fresh global route.
eco-top-final: $(TOP_STAMPS)/final_eco.done

TOP_FINAL_SETTINGS = ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=15 ECO_FULL_ROUTE=1
TOP_FINAL_INPUTS   = flow/lib/eco.tcl $(TOP_FLOW_DIR)/eco_clock.tcl $(BANK_LIB) $(BANK_LIB_FAST) \
                     $(TOP_FINAL_SETTINGS)

$(TOP_STAMPS)/final_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_FINAL_INPUTS)

$(TOP_STAMPS)/final_eco.done: $(TOP_STAMPS)/grid_eco.done $(TOP_STAMPS)/final_eco.sha
	mkdir -p $(TOP_FINAL_RESULTS)
	cp $(TOP_GRID_RESULTS)/6_final.odb $(TOP_GRID_RESULTS)/6_final.sdc $(TOP_FINAL_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=final_eco run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) \
	  ECO_EDIT_TCL=$(abspath $(TOP_FLOW_DIR)/eco_clock.tcl) $(TOP_FINAL_SETTINGS) \
	  ECO_SPEF_SLOW=$(abspath $(TOP_GRID_RESULTS))/6_final.spef \
	  ECO_SPEF_FAST=$(abspath $(TOP_GRID_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=final_eco do-6_report do-gds
	touch $@

# The last round fixes what the final round's fresh route left. It times
# every net on a fresh global route, whose estimate was 27 ps kinder than
# extraction on the worst setup path of final_eco and 4 ps on hold, hence
# the margins. Only changed nets are routed again; should the router stop,
# every net is routed afresh.
eco-top-last: $(TOP_STAMPS)/last_eco.done

TOP_LAST_SETTINGS = ECO_ESTIMATE=1 ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=10 ECO_ROUTE_FALLBACK=1
TOP_LAST_INPUTS   = flow/lib/eco.tcl $(BANK_LIB) $(BANK_LIB_FAST) $(TOP_LAST_SETTINGS)

$(TOP_STAMPS)/last_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_LAST_INPUTS)

$(TOP_STAMPS)/last_eco.done: $(TOP_STAMPS)/final_eco.done $(TOP_STAMPS)/last_eco.sha
	mkdir -p $(TOP_LAST_RESULTS)
	cp $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_LAST_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=last_eco run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) \
	  $(TOP_LAST_SETTINGS) \
	  ECO_SPEF_SLOW=$(abspath $(TOP_FINAL_RESULTS))/6_final.spef \
	  ECO_SPEF_FAST=$(abspath $(TOP_FINAL_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=last_eco do-6_report do-gds
	touch $@

# Supply pins of the cells that the rounds above added as dont_touch, which
# global_connect leaves alone. No shape changes.
$(TOP_STAMPS)/supply_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_FLOW_DIR)/eco_supply.tcl

$(TOP_STAMPS)/supply_eco.done: $(TOP_STAMPS)/last_eco.done $(TOP_STAMPS)/supply_eco.sha
	mkdir -p $(TOP_SUPPLY_RESULTS)
	cp $(TOP_LAST_RESULTS)/6_final.odb $(TOP_LAST_RESULTS)/6_final.sdc $(TOP_SUPPLY_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=supply_eco run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/eco_supply.tcl) \
	  RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=supply_eco do-6_report do-gds
	touch $@

# Threshold-voltage swaps on the routed top (flow/vlsu/eco_vt.tcl): no cell
# moves and no wire changes, so the extraction of supply_eco times every
# swap. Columns 0 and 1 drive the partitions whose SRAM clock pins are the
# earliest sinks of the flat tree (500 ps at SS against 617 ps for the
# latest register, in partition column 2); their column buffers go from SL
# to R to clock those partitions later and bring the flat skew under its
# limit. The four column buffers are otherwise alike.
TOP_VT_SETTINGS = VT_SETUP_MARGIN=5 VT_PASSES=12 VT_CLOCK_SWAPS="clock_column_0:R clock_column_1:R"
TOP_VT_INPUTS   = $(TOP_FLOW_DIR)/eco_vt.tcl $(BANK_LIB) $(BANK_LIB_FAST) $(TOP_VT_SETTINGS)

$(TOP_STAMPS)/vt_eco.done: TOP_THREADS = 4

$(TOP_STAMPS)/vt_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_VT_INPUTS)

$(TOP_STAMPS)/vt_eco.done: $(TOP_STAMPS)/supply_eco.done $(TOP_STAMPS)/vt_eco.sha
	mkdir -p $(TOP_VT_RESULTS)
	cp $(TOP_SUPPLY_RESULTS)/6_final.odb $(TOP_SUPPLY_RESULTS)/6_final.sdc $(TOP_VT_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=vt_eco run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/eco_vt.tcl) \
	  $(TOP_VT_SETTINGS) ECO_SPEF=$(abspath $(TOP_SUPPLY_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=vt_eco do-6_report do-gds
	touch $@

# A slew round on vt_eco: the nets that the extraction finds over the slew
# limit (49 pins, most of them the loads of three 16-fanout nets of the
# return crossbar, the rest single wires of 115 to 220 um) take repeaters
# with a 30% margin, since the nets that the repair makes are timed without
# wire, and every signal net is routed afresh as in final_eco. Setup and
# hold are repaired with the margins of last_eco; what the fresh route
# moves is taken by threshold-voltage swaps in close_eco.
TOP_SLEW_SETTINGS = ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10 ECO_FULL_ROUTE=1
TOP_SLEW_INPUTS   = flow/lib/eco.tcl $(BANK_LIB) $(BANK_LIB_FAST) $(TOP_SLEW_SETTINGS)

$(TOP_STAMPS)/slew_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_SLEW_INPUTS)

$(TOP_STAMPS)/slew_eco.done: $(TOP_STAMPS)/vt_eco.done $(TOP_STAMPS)/slew_eco.sha
	mkdir -p $(TOP_SLEW_RESULTS)
	cp $(TOP_VT_RESULTS)/6_final.odb $(TOP_VT_RESULTS)/6_final.sdc $(TOP_SLEW_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=slew_eco run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) \
	  $(TOP_SLEW_SETTINGS) \
	  ECO_SPEF_SLOW=$(abspath $(TOP_VT_RESULTS))/6_final.spef \
	  ECO_SPEF_FAST=$(abspath $(TOP_VT_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=slew_eco do-6_report do-gds
	touch $@

# Threshold-voltage swaps on the fresh route of slew_eco, as in vt_eco.
TOP_CLOSE_SETTINGS = VT_SETUP_MARGIN=5 VT_PASSES=12 VT_CLOCK_SWAPS="clock_column_0:R clock_column_1:R"
TOP_CLOSE_INPUTS   = $(TOP_FLOW_DIR)/eco_vt.tcl $(BANK_LIB) $(BANK_LIB_FAST) $(TOP_CLOSE_SETTINGS)

$(TOP_STAMPS)/close_eco.done: TOP_THREADS = 4

$(TOP_STAMPS)/close_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_CLOSE_INPUTS)

$(TOP_STAMPS)/close_eco.done: $(TOP_STAMPS)/slew_eco.done $(TOP_STAMPS)/close_eco.sha
	mkdir -p $(TOP_CLOSE_RESULTS)
	cp $(TOP_SLEW_RESULTS)/6_final.odb $(TOP_SLEW_RESULTS)/6_final.sdc $(TOP_CLOSE_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=close_eco run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/eco_vt.tcl) \
	  $(TOP_CLOSE_SETTINGS) ECO_SPEF=$(abspath $(TOP_SLEW_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=close_eco do-6_report do-gds
	touch $@

# Repeaters along the long wires that close_eco still has (flow/vlsu/
# eco_repeaters.tcl, sourced by eco.tcl): every input pin over 300 ps on the
# extraction of close_eco, with setup and hold slack of at least 50 ps,
# takes a chain of BUFx6f repeaters, one per 80 um at most of the path from
# its driver. The extraction showed that a stronger driver leaves the far
# end of a 180 um wire at 443 ps, so the wire is split instead. Repair
# margins are zero, so that nothing else changes, and only the nets of the
# new repeaters and of their neighbours are routed again; should the
# router stop, every signal net is routed afresh.
TOP_REPEAT_SETTINGS = ECO_REPEATER_TARGET=300 ECO_REPEATER_SPAN=80 ECO_REPEATER_CELL=BUFx6f_ASAP7_75t_R \
                      ECO_REPEATER_MIN_SLACK=50 ECO_SLEW_MARGIN=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
                      ECO_NEIGHBOUR_NETS=1 ECO_ROUTE_FALLBACK=1
TOP_REPEAT_INPUTS   = flow/lib/eco.tcl $(TOP_FLOW_DIR)/eco_repeaters.tcl $(BANK_LIB) $(BANK_LIB_FAST) \
                      $(TOP_REPEAT_SETTINGS)

$(TOP_STAMPS)/repeater_eco.done: TOP_THREADS = 8

$(TOP_STAMPS)/repeater_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_REPEAT_INPUTS)

$(TOP_STAMPS)/repeater_eco.done: $(TOP_STAMPS)/close_eco.done $(TOP_STAMPS)/repeater_eco.sha
	mkdir -p $(TOP_REPEAT_RESULTS)
	cp $(TOP_CLOSE_RESULTS)/6_final.odb $(TOP_CLOSE_RESULTS)/6_final.sdc $(TOP_REPEAT_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=repeater_eco run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) \
	  ECO_EDIT_TCL=$(abspath $(TOP_FLOW_DIR)/eco_repeaters.tcl) $(TOP_REPEAT_SETTINGS) \
	  ECO_SPEF_SLOW=$(abspath $(TOP_CLOSE_RESULTS))/6_final.spef \
	  ECO_SPEF_FAST=$(abspath $(TOP_CLOSE_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=repeater_eco do-6_report do-gds
	touch $@

# Threshold-voltage swaps on repeater_eco with a hold margin. Its route
# moved the clock leaves of u_cmd_input's beat registers by about 3 ps, and
# flat timing at FF put their shift paths at 0.0 ps while the flow's report
# gave +0.97 ps; the flat check and sign-off have read about 1 ps less hold
# slack than the flow's report on every route so far, hence 4 ps. A first
# try without the guard made registers of those paths slower, which raised
# their own hold times and left -2.1 ps after step 4.
TOP_HOLD_SETTINGS = VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=4 VT_HOLD_GUARD=1 VT_PASSES=12 \
                    VT_CLOCK_SWAPS="clock_column_0:R clock_column_1:R"
TOP_HOLD_INPUTS   = $(TOP_FLOW_DIR)/eco_vt.tcl $(BANK_LIB) $(BANK_LIB_FAST) $(TOP_HOLD_SETTINGS)

$(TOP_STAMPS)/hold_eco.done: TOP_THREADS = 4

$(TOP_STAMPS)/hold_eco.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_HOLD_INPUTS)

$(TOP_STAMPS)/hold_eco.done: $(TOP_STAMPS)/repeater_eco.done $(TOP_STAMPS)/hold_eco.sha
	mkdir -p $(TOP_HOLD_RESULTS)
	cp $(TOP_REPEAT_RESULTS)/6_final.odb $(TOP_REPEAT_RESULTS)/6_final.sdc $(TOP_HOLD_RESULTS)/
	$(TOP_FLOW_ORFS) FLOW_VARIANT=hold_eco run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/eco_vt.tcl) \
	  $(TOP_HOLD_SETTINGS) ECO_SPEF=$(abspath $(TOP_REPEAT_RESULTS))/6_final.spef RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW_ORFS) FLOW_VARIANT=hold_eco do-6_report do-gds
	touch $@
