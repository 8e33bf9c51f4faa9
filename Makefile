# ============================================================================
# Makefile : flow, checks and model runs of the Aldhibah VLSU
# ============================================================================

SHELL    := /bin/bash
THREADS  ?= 8

.PHONY: test synth-bank place-bank cts-bank route-bank final-bank bank-place-views report-bank picture-bank check-bank-floorplan \
        ci-flow early early-bank early-top synth-top signoff-quick model bench sq8 \
        signoff-function model-tests reset-x check-bank-floorplan-bad
.DELETE_ON_ERROR:

FORCE:

# ----------------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------------

include flow/vlsu_bank/rtl.mk

# The package sizes the banks and the top's credits alike, so make may not be
# given another depth.
PACKAGE_SQ_DEPTH := $(shell sed -n 's/^ *localparam int SQ_DEPTH = \([0-9]*\);.*/\1/p' rtl/vlsu_pkg.sv)
ifneq ($(SQ_DEPTH),$(PACKAGE_SQ_DEPTH))
$(error SQ_DEPTH $(SQ_DEPTH) differs from the package's $(PACKAGE_SQ_DEPTH); set it in rtl/vlsu_pkg.sv)
endif

BANK_WORK    ?= build/flow/vlsu_bank
BANK_VARIANT  = sq$(SQ_DEPTH)
BANK_CONFIG   = flow/vlsu_bank/config.mk
BANK_RESULTS  = $(BANK_WORK)/results/asap7/vlsu_bank/$(BANK_VARIANT)
BANK_REPORTS  = $(BANK_WORK)/reports/asap7/vlsu_bank/$(BANK_VARIANT)
BANK_STAMPS   = $(BANK_WORK)/stamps/$(BANK_VARIANT)

# The platform's list with DFFHQx4 added, which has no scan twin. It must be
# given on the command line, since the platform overwrites the design's.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Each stage's recipe writes its time and peak memory next to its stamp
# (STAGE.time, one line per flow call; scripts/stage_times.py reads them).
STAGE_TIME = /usr/bin/time -a -o $(@:.done=.time) -f "%e s %M KB"

# Placement, the tree and the router give results that depend on the thread
# count, so every stage of the bank runs on eight. The flow's steps of one
# call run one after another (-j1): under make signoff's -j4 the top's
# floorplan step read 1_synth.odb before the synthesis step had written it.
BANK_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(abspath $(BANK_WORK)) \
            FLOW_VARIANT=$(BANK_VARIANT) SQ_DEPTH=$(SQ_DEPTH) NUM_CORES=8 \
            DONT_USE_CELLS="$(DONT_USE)"

BANK_SYNTH_INPUTS = $(BANK_RTL) $(BANK_CONFIG)@Synthesis $(BANK_CONFIG)@Corners \
                    flow/vlsu_bank/rtl.mk constraints/vlsu_bank_func.sdc \
                    SQ_DEPTH=$(SQ_DEPTH) "DONT_USE=$(DONT_USE)"
BANK_FLOORPLAN_INPUTS = $(BANK_CONFIG)@Floorplan flow/lib/scan_swap.tcl flow/lib/set_rc.tcl \
                        flow/vlsu_bank/pins.tcl flow/vlsu_bank/floorplan.tcl flow/vlsu_bank/pdn.tcl
BANK_PLACE_INPUTS = $(BANK_CONFIG)@Placement flow/lib/set_rc.tcl flow/lib/scan_stitch.tcl

$(BANK_STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $(BANK_$(shell echo $* | tr a-z A-Z)_INPUTS)

# Synthesis and the cell count by unit
synth-bank: $(BANK_STAMPS)/synth.done

$(BANK_STAMPS)/synth.done: $(BANK_STAMPS)/synth.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	scripts/cell_count.py --stat $(BANK_REPORTS)/synth_stat.txt | tee $(BANK_REPORTS)/cell_count_synth.txt
	touch $@

# Floorplan, macros, pins, taps and power grid
$(BANK_STAMPS)/floorplan.done: $(BANK_STAMPS)/synth.done $(BANK_STAMPS)/floorplan.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(BANK_ORFS) do-floorplan
	touch $@

# Global and detailed placement, then reports, picture and floorplan check
place-bank: $(BANK_STAMPS)/place.done report-bank picture-bank check-bank-floorplan

$(BANK_STAMPS)/place.done: $(BANK_STAMPS)/floorplan.done $(BANK_STAMPS)/place.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(BANK_ORFS) do-place
	touch $@

# Clock tree, routing, and the final database with its GDS
BANK_CTS_INPUTS   = $(BANK_CONFIG)@Clock_tree flow/lib/post_cts.tcl flow/lib/macro_clock_detach.tcl \
                    flow/lib/macro_clock_attach.tcl flow/lib/scan_order.tcl flow/lib/rail_moves.tcl
BANK_ROUTE_INPUTS = $(BANK_CONFIG)@Routing
BANK_FINAL_INPUTS = $(BANK_CONFIG)@Routing

cts-bank: $(BANK_STAMPS)/cts.done
route-bank: $(BANK_STAMPS)/route.done
final-bank: $(BANK_STAMPS)/final.done

$(BANK_STAMPS)/cts.done: $(BANK_STAMPS)/place.done $(BANK_STAMPS)/cts.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(BANK_ORFS) do-cts
	touch $@

$(BANK_STAMPS)/route.done: $(BANK_STAMPS)/cts.done $(BANK_STAMPS)/route.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(BANK_ORFS) do-route
	touch $@

$(BANK_STAMPS)/final.done: $(BANK_STAMPS)/route.done $(BANK_STAMPS)/final.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(BANK_ORFS) do-finish
	$(STAGE_TIME) $(BANK_ORFS) do-gds
	touch $@

# Abstract and timing views of the placed bank, for top placements ahead of
# the routed bank. Each corner is written in a session of its own.
BANK_PLACE_VIEWS = build/flow/vlsu_bank/views_place

bank-place-views: $(BANK_PLACE_VIEWS)/vlsu_bank.lef

$(BANK_PLACE_VIEWS)/vlsu_bank.lef: $(BANK_STAMPS)/place.done
	mkdir -p $(BANK_PLACE_VIEWS)
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	cp $(BANK_RESULTS)/vlsu_bank_fast.lib $(BANK_PLACE_VIEWS)/vlsu_bank_ff.lib
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	cp $(BANK_RESULTS)/vlsu_bank_slow.lib $(BANK_PLACE_VIEWS)/vlsu_bank_ss.lib
	cp $(BANK_RESULTS)/vlsu_bank.lef $@

BANK_PLACE_REPORT = $(BANK_REPORTS)/place

report-bank: $(BANK_PLACE_REPORT)/summary.txt

$(BANK_PLACE_REPORT)/summary.txt: $(BANK_STAMPS)/place.done
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lib/report_timing.tcl) \
	  REPORT_STAGE=3_place REPORT_DIR=$(abspath $(BANK_PLACE_REPORT))
	openroad -python -exit scripts/cell_count.py --odb $(BANK_RESULTS)/3_place.odb \
	  | tee $(BANK_PLACE_REPORT)/cell_count.txt

picture-bank: $(BANK_PLACE_REPORT)/3_place.png

$(BANK_PLACE_REPORT)/3_place.png: $(BANK_STAMPS)/place.done
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lib/congestion.tcl) \
	  REPORT_STAGE=3_place REPORT_DIR=$(abspath $(BANK_PLACE_REPORT))
	klayout -zz -r flow/lib/layout_picture.py \
	  -rd def=$(BANK_PLACE_REPORT)/3_place.def \
	  -rd congestion=$(BANK_PLACE_REPORT)/congestion.rpt \
	  -rd png=$(BANK_PLACE_REPORT)/3_place.png

check-bank-floorplan: $(BANK_STAMPS)/place.done
	openroad -python -exit scripts/check_floorplan.py \
	  --odb $(BANK_RESULTS)/3_place.odb --config $(BANK_CONFIG)

# The check must reject a placed database with a turned macro and a moved pin.
check-bank-floorplan-bad: $(BANK_STAMPS)/place.done
	openroad -python -exit scripts/spoil_floorplan.py \
	  $(BANK_RESULTS)/3_place.odb $(BANK_WORK)/spoiled.odb
	if openroad -python -exit scripts/check_floorplan.py \
	    --odb $(BANK_WORK)/spoiled.odb --config $(BANK_CONFIG); then \
	  echo "check-bank-floorplan-bad: the spoiled database passed"; exit 1; fi

# One ECO round on the routed bank, in a variant of its own that then takes
# the flow's final report and GDS steps. It moves any clock cell that the
# legalizers of the route stage left off a supply strap, repairs slew,
# setup and hold with the extracted parasitics of each corner and routes
# the changed nets again.
BANK_ECO_VARIANT  = $(BANK_VARIANT)_eco
BANK_ECO_RESULTS  = $(BANK_WORK)/results/asap7/vlsu_bank/$(BANK_ECO_VARIANT)
BANK_ECO_INPUT    = $(BANK_WORK)/eco_input
BANK_ECO_SETTINGS = ECO_RAIL_MOVES=1
BANK_ECO_INPUTS   = flow/lib/eco.tcl flow/lib/rail_moves.tcl $(BANK_ECO_SETTINGS)

# Parasitics of the routed database, each corner in a session of its own
$(BANK_ECO_INPUT)/vlsu_bank_%.spef: $(BANK_STAMPS)/final.done flow/lib/write_views.tcl
	$(BANK_ORFS) NUM_CORES=2 run RUN_SCRIPT=$(abspath flow/lib/write_views.tcl) \
	  LOG_DIR=$(abspath $(@D))/logs VIEW_DB=$(abspath $(BANK_RESULTS))/6_final.odb \
	  VIEW_DIR=$(abspath $(@D)) VIEW_SDC=$(abspath constraints/vlsu_bank_func.sdc) \
	  VIEW=$* RUN_LOG_NAME_STEM=eco_input_$*

.PHONY: eco-bank
eco-bank: $(BANK_STAMPS)/eco.done

$(BANK_STAMPS)/eco.done: $(BANK_STAMPS)/final.done $(BANK_STAMPS)/eco.sha \
                         $(BANK_ECO_INPUT)/vlsu_bank_ss.spef $(BANK_ECO_INPUT)/vlsu_bank_ff.spef
	@rm -f $(@:.done=.time)
	mkdir -p $(BANK_ECO_RESULTS)
	cp $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/
	$(STAGE_TIME) $(BANK_ORFS) FLOW_VARIANT=$(BANK_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) $(BANK_ECO_SETTINGS) \
	  ECO_SPEF_SLOW=$(abspath $(BANK_ECO_INPUT))/vlsu_bank_ss.spef \
	  ECO_SPEF_FAST=$(abspath $(BANK_ECO_INPUT))/vlsu_bank_ff.spef RUN_LOG_NAME_STEM=6_eco
	$(STAGE_TIME) $(BANK_ORFS) FLOW_VARIANT=$(BANK_ECO_VARIANT) do-6_report do-gds
	touch $@

# Hand-off views of the bank after its ECO
include flow/vlsu_bank/views.mk

# Scan chains of the placed bank, and a shift through every chain, each with
# a self-test on a broken chain
.PHONY: check-bank-chains scan-shift-bank scan-shift-top

check-bank-chains: $(BANK_STAMPS)/place.done
	openroad -python -exit scripts/check_chains.py --odb $(BANK_RESULTS)/3_place.odb --config $(BANK_CONFIG)
	openroad -python -exit scripts/check_chains.py --odb $(BANK_RESULTS)/3_place.odb --config $(BANK_CONFIG) --selftest

scan-shift-bank: $(BANK_STAMPS)/place.done
	tests/scan_shift/run.sh --bank $(BANK_RESULTS)/3_place.odb
	tests/scan_shift/run.sh --bank $(BANK_RESULTS)/3_place.odb --selftest

scan-shift-top:
	tests/scan_shift/run.sh --bank $(BANK_RESULTS)/3_place.odb --top $(TOP_PLACED)/3_place.odb

# Every chain of the routed netlists of both levels
.PHONY: scan-shift-routed
scan-shift-routed:
	tests/scan_shift/run.sh --bank $(CHECK_BANK_ODB) --top $(CHECK_TOP_ODB)

# Flat timing across both levels, clock insertion and skew, utilization,
# channels, outline and SLVT share, each with its spoiled-input runs
CHECK_DIR          = build/checks
TOP_FINAL          = build/flow/vlsu/results/asap7/vlsu/eco
FLAT_TOP_NETLIST  ?= $(TOP_FINAL)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_FINAL)/6_final.spef
FLAT_BANK_NETLIST ?= $(BANK_VIEW_DIR)/vlsu_bank.v
FLAT_BANK_SPEF    ?= $(BANK_VIEW_DIR)/vlsu_bank_CORNER.spef
FLAT_RUNS          = func-ss func-ff shift-ss shift-ff
CHECK_BANK_ODB    ?= $(BANK_ECO_RESULTS)/6_final.odb
CHECK_TOP_ODB     ?= $(TOP_FINAL)/6_final.odb

.PHONY: flat-timing check-area check-vt own-checks vt-footprint

flat-timing: $(addprefix flat-,$(FLAT_RUNS))

# A static pattern, since flat-% would also match flat-timing
$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	@mkdir -p $(CHECK_DIR)
	env SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(subst CORNER,$(word 2,$(subst -, ,$*)),$(FLAT_BANK_SPEF)) \
	  FLAT_REPORT_DIR=$(CHECK_DIR)/flat \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|parasitics)" $(CHECK_DIR)/flat_$*.log; exit $$status

check-area:
	openroad -python -exit scripts/check_area.py --bank $(CHECK_BANK_ODB) --top $(CHECK_TOP_ODB)

check-vt:
	openroad -python -exit scripts/check_vt.py --odb $(CHECK_TOP_ODB) --odb $(CHECK_BANK_ODB)

# Hold buffers of each level by class
.PHONY: hold-buffers
hold-buffers:
	openroad -python -exit scripts/hold_buffers.py --odb $(CHECK_BANK_ODB)
	openroad -python -exit scripts/hold_buffers.py --odb $(CHECK_TOP_ODB)

# The testbench's BIST runs on the final netlists, and its self-test on an
# unexpected macro fault
.PHONY: bist-netlist
bist-netlist:
	tests/bist_netlist/run.sh --top $(FLAT_TOP_NETLIST) --bank $(FLAT_BANK_NETLIST)
	tests/bist_netlist/run.sh --top $(FLAT_TOP_NETLIST) --bank $(FLAT_BANK_NETLIST) --selftest

own-checks:
	BANK_ODB=$(CHECK_BANK_ODB) TOP_ODB=$(CHECK_TOP_ODB) BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) tests/own_checks/run.sh

# Static IR drop of each of the eight partition instances under the top
# grid, fed at its own bumps, and the check's self-test
.PHONY: ir ir-selftest

ir:
	IR_BANK_ODB=$${IR_BANK_ODB:-$(CHECK_BANK_ODB)} IR_TOP_ODB=$${IR_TOP_ODB:-$(CHECK_TOP_ODB)} \
	  openroad -exit -no_splash -threads 1 scripts/ir_instances.tcl

ir-selftest:
	IR_BANK_ODB=$${IR_BANK_ODB:-$(CHECK_BANK_ODB)} IR_TOP_ODB=$${IR_TOP_ODB:-$(CHECK_TOP_ODB)} \
	  tests/ir/selftest.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bank from a clean folder through placement, then the checks that the
# placed database must pass.
CI_WORK = build/ci/vlsu_bank

ci-flow:
	rm -rf $(CI_WORK)
	$(MAKE) --no-print-directory BANK_WORK=$(CI_WORK) place-bank
	$(MAKE) --no-print-directory BANK_WORK=$(CI_WORK) ci-checks

.PHONY: ci-checks
ci-checks:
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/lib/ci_checks.tcl) \
	  CI_SDC=$(abspath constraints/vlsu_bank_func.sdc) RUN_LOG_NAME_STEM=ci_checks
	@if grep -E "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" \
	    $(BANK_WORK)/logs/asap7/vlsu_bank/$(BANK_VARIANT)/ci_checks.log; then \
	  echo "ci-checks: a constraint matches nothing"; exit 1; fi

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# Synthesis of the top with the banks as black boxes, for the early check.
# The macro's Liberty is given in place of the bank views only so that the
# parser knows fakeram_256x64.
TOP_SYNTH_WORK    = build/flow/vlsu
TOP_SYNTH_RESULTS = $(TOP_SYNTH_WORK)/results/asap7/vlsu/early
TOP_SYNTH_STAMPS  = $(TOP_SYNTH_WORK)/stamps
TOP_RTL           = $(sort $(wildcard rtl/*.sv))
TOP_SYNTH_ORFS    = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath flow/vlsu/config.mk) WORK_HOME=$(abspath $(TOP_SYNTH_WORK)) \
                    FLOW_VARIANT=early NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
                    VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(abspath constraints/vlsu_func.sdc) \
                    SYNTH_HDL_FRONTEND=slang SYNTH_BLACKBOXES=vlsu_bank BANK_LEF= \
                    BANK_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

synth-top: $(TOP_SYNTH_STAMPS)/synth.done

# Yosys keeps the parameters of a black box on its instances, which the
# timer cannot read, so they are dropped from the netlist for the checks.
$(TOP_SYNTH_STAMPS)/synth.done: $(TOP_SYNTH_STAMPS)/synth.sha
	@rm -f $(@:.done=.time)
	$(STAGE_TIME) $(TOP_SYNTH_ORFS) do-yosys-canonicalize do-yosys
	perl -0pe 's/vlsu_bank #\((?:[^()]|\([^()]*\))*\)/vlsu_bank/g' \
	  $(TOP_SYNTH_RESULTS)/1_2_yosys.v > $(TOP_SYNTH_RESULTS)/synth.v
	touch $@

$(TOP_SYNTH_STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) flow/vlsu/config.mk constraints/vlsu_func.sdc \
	  SQ_DEPTH=$(SQ_DEPTH) "DONT_USE=$(DONT_USE)"

# Floorplan and placement of the top
-include flow/vlsu/top.mk
-include flow/vlsu/views.mk
include flow/handoff.mk
include flow/models.mk
include flow/ir_die.mk
include flow/integration.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: early-bank early-top

# Runs of the sign-off command that judge part of a level write to folders
# of their own: a run empties its folder first, and the top's check of its
# partitions reads the partition's whole run in build/signoff/vlsu_bank.
SIGNOFF_PART = build/signoff_part

early-bank: $(BANK_STAMPS)/place.done
	signoff run signoff/vlsu_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(SIGNOFF_PART)/vlsu_bank_early

early-top: synth-top
	signoff run signoff/vlsu.toml --early $(TOP_SYNTH_RESULTS)/synth.v --out $(SIGNOFF_PART)/vlsu_early

signoff-quick:
	status=0; \
	signoff run signoff/vlsu.toml --only lock,design,bench --out $(SIGNOFF_PART)/vlsu_quick || status=1; \
	signoff run signoff/vlsu_bank.toml --only lock,design --out $(SIGNOFF_PART)/vlsu_bank_quick || status=1; \
	exit $$status

# Every step runs, and any failure fails the whole.
signoff-function:
	signoff run signoff/vlsu.toml --only coverage,mutants -j $(THREADS) --out $(SIGNOFF_PART)/vlsu_function

model-tests:
	python3 -m unittest tests/test_model.py

# The footprint guard of the threshold-voltage swaps (flow/vlsu/eco_vt.tcl)
# on the kit's LEFs, with two pairs that it must refuse
vt-footprint:
	@mkdir -p build
	openroad -no_init -exit tests/own_checks/vt_footprint.tcl > build/vt_footprint.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|bad pair|selftest)" build/vt_footprint.log; \
	  grep -q "^selftest: PASS" build/vt_footprint.log && exit $$status || exit 1

reset-x:
	tests/reset_x/run.sh
	tests/reset_x/run.sh --selftest

test:
	status=0; \
	for target in signoff-quick signoff-function model-tests vt-footprint reset-x sq8 ci-flow; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "test: $$target FAILED"; }; \
	done; \
	$(MAKE) --no-print-directory BANK_WORK=$(CI_WORK) early || { status=1; echo "test: early FAILED"; }; \
	$(MAKE) --no-print-directory BANK_WORK=$(CI_WORK) check-bank-floorplan-bad || { status=1; echo "test: check-bank-floorplan-bad FAILED"; }; \
	$(MAKE) --no-print-directory BANK_WORK=$(CI_WORK) check-bank-chains || { status=1; echo "test: check-bank-chains FAILED"; }; \
	$(MAKE) --no-print-directory BANK_WORK=$(CI_WORK) scan-shift-bank || { status=1; echo "test: scan-shift-bank FAILED"; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Both levels to GDS with their ECOs, then the command on each level and the
# project's own checks. This takes hours and runs outside CI. Work that does
# not wait for the other level runs beside it: the top's synthesis (the
# partitions are black boxes there) beside the partition's flow, the
# partition's sign-off beside the top's flow, the top's sign-off once the
# partition's has ended, and the own checks beside the top's sign-off. Every flow stage keeps its pinned thread count; the
# sign-off runs take the cores that are left (SIGNOFF_BANK_THREADS beside
# the top's twelve, SIGNOFF_TOP_THREADS beside the own checks).
.PHONY: layouts layouts-bank layouts-top signoff signoff-bank-run signoff-top-run signoff-checks

SIGNOFF_BANK_THREADS ?= 3
SIGNOFF_TOP_THREADS  ?= 10
SIGNOFF_CHECKS = flat-timing check-area check-vt hold-buffers ir-checks own-checks bist-netlist \
                 scan-shift-routed reset-x compare-models

# The instance and the whole-die IR analyses run one after the other,
# because both compile the bank's trace bench into build/ir/activity.
.PHONY: ir-checks
ir-checks:
	$(MAKE) --no-print-directory ir
	$(MAKE) --no-print-directory ir-die

layouts-bank:
	$(MAKE) --no-print-directory eco-bank
	$(MAKE) --no-print-directory -j3 bank-handoff

# The top's synthesis is a prerequisite, not a make of its own in the
# recipe, so that make signoff, which also names it as a goal to start it
# beside the partition's flow, runs it once.
layouts-top: layouts-bank synth-top
	$(MAKE) --no-print-directory floorplan-top
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory cts-top route-top final-top eco-top
	$(MAKE) --no-print-directory -j3 top-handoff

layouts: layouts-top
	$(MAKE) --no-print-directory handoff

signoff-bank-run: layouts-bank
	signoff run signoff/vlsu_bank.toml -j $(SIGNOFF_BANK_THREADS) --record

# The top's run starts once the partition's has ended, because its levels
# item needs the partition's PASS on the same GDS.
signoff-top-run: layouts signoff-bank-run
	signoff run signoff/vlsu.toml -j $(SIGNOFF_TOP_THREADS) --record

# The checks run SIGNOFF_CHECK_JOBS at a time, each with two make jobs of
# its own, and each writes its log to $(CHECK_DIR)/logs with its time and
# peak memory. Every check runs even when another fails; the target fails
# if any did.
SIGNOFF_CHECK_JOBS ?= 3
signoff-checks: layouts
	@mkdir -p $(CHECK_DIR)/logs
	@printf '%s\n' $(SIGNOFF_CHECKS) | xargs -P $(SIGNOFF_CHECK_JOBS) -I{} sh -c '\
	  start=$$(date +%s); \
	  /usr/bin/time -f "signoff: {} peak memory %M KB, elapsed %e s" -o $(CHECK_DIR)/logs/{}.time \
	    $(MAKE) --no-print-directory -j2 {} > $(CHECK_DIR)/logs/{}.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/logs/{}.time; \
	  echo "signoff: {} took $$(( ($$(date +%s) - start) / 60 )) min, exit $$status"; \
	  test $$status -eq 0 || { echo "signoff: {} FAILED, log $(CHECK_DIR)/logs/{}.log"; exit 1; }'

# The top's synthesis is started with the partition's flow.
signoff:
	$(MAKE) --no-print-directory -k -j4 synth-top signoff-bank-run signoff-top-run signoff-checks

# ----------------------------------------------------------------------------
# Models and benches
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

bench:
	tests/run_bench.sh

sq8:
	tests/run_sq8.sh
