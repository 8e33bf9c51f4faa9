# ============================================================================
# handoff.mk : hand-off folder for chip integration
# ============================================================================

# Included by the Makefile after the views.mk of both levels. The views are
# taken as bank-handoff and top-handoff wrote them and are never rebuilt
# here, so the view folders can point at any routed database.

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_STAGE    = $(HANDOFF_DIR).partial
HANDOFF_CORNERS  = ss tt ff
HANDOFF_SDC_RUNS = vlsu-func vlsu-shift vlsu_bank-func vlsu_bank-shift
PYTHON_EXE      ?= python3

HANDOFF_TOP_FILES  = vlsu.gds vlsu.lef vlsu.v \
                     $(foreach corner,$(HANDOFF_CORNERS),vlsu_$(corner).lib vlsu_$(corner).spef)
HANDOFF_BANK_FILES = vlsu_bank.lef vlsu_bank.v \
                     $(foreach corner,$(HANDOFF_CORNERS),vlsu_bank_$(corner).lib vlsu_bank_$(corner).spef)

# The top's constraints time the partitions through their own view, and
# the bank's the macros through the platform's.
HANDOFF_SDC_LIBERTY_vlsu      = $(HANDOFF_STAGE)/vlsu_bank_ss.lib
HANDOFF_SDC_LIBERTY_vlsu_bank = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

CHECK_GDS    ?= $(TOP_VIEW_DIR)/vlsu.gds
CHECK_GDS_DB ?= $(TOP_VIEW_DB)

.PHONY: handoff handoff-views handoff-check handoff-manifest check-gds check-gds-selftest \
        $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))

# ----------------------------------------------------------------------------
# GDS read-back
# ----------------------------------------------------------------------------

# Partition places from the database: NAME of the JSON file
define partition_places
	@mkdir -p $(HANDOFF_WORK)
	@test -s "$(CHECK_GDS_DB)" || { echo "check-gds: database '$(CHECK_GDS_DB)' is missing"; exit 1; }
	openroad -python -exit scripts/partition_places.py --odb $(CHECK_GDS_DB) \
	  --output $(HANDOFF_WORK)/$(1) > $(HANDOFF_WORK)/$(1:.json=.log) 2>&1; \
	  status=$$?; grep -E "^(FAIL|partition_places)" $(HANDOFF_WORK)/$(1:.json=.log); exit $$status
endef

check-gds:
	$(call partition_places,places.json)
	set -o pipefail; $(PYTHON_EXE) scripts/check_gds.py --gds $(CHECK_GDS) \
	  --places $(HANDOFF_WORK)/places.json | tee $(HANDOFF_WORK)/check_gds.log

# The check must pass the real layout and refuse three spoiled copies.
check-gds-selftest:
	$(call partition_places,selftest_places.json)
	set -o pipefail; tests/gds/selftest.sh $(CHECK_GDS) $(HANDOFF_WORK)/selftest_places.json \
	  $(HANDOFF_WORK)/gds_selftest | tee $(HANDOFF_WORK)/gds_selftest.log

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The folder is built beside its place and moved there only when every
# step has passed, so a failed run leaves no hand-off folder.
handoff-views:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE) $(HANDOFF_WORK)
	for file in $(HANDOFF_TOP_FILES); do \
	  test -s $(TOP_VIEW_DIR)/$$file || { echo "handoff: $(TOP_VIEW_DIR)/$$file is missing"; exit 1; }; \
	  cp $(TOP_VIEW_DIR)/$$file $(HANDOFF_STAGE)/ || exit 1; \
	done
	for file in $(HANDOFF_BANK_FILES); do \
	  test -s $(BANK_VIEW_DIR)/$$file || { echo "handoff: $(BANK_VIEW_DIR)/$$file is missing"; exit 1; }; \
	  cp $(BANK_VIEW_DIR)/$$file $(HANDOFF_STAGE)/ || exit 1; \
	done
	set -o pipefail; scripts/liberty_area.py --lef $(HANDOFF_STAGE)/vlsu.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAGE)/vlsu_$(corner).lib) \
	  | tee $(HANDOFF_WORK)/liberty_area_vlsu.log
	set -o pipefail; scripts/liberty_area.py --lef $(HANDOFF_STAGE)/vlsu_bank.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAGE)/vlsu_bank_$(corner).lib) \
	  | tee $(HANDOFF_WORK)/liberty_area_vlsu_bank.log

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode of each level is written by the timer from the project's SDC on
# the collected netlist and SS parasitics. The written file holds the mode's
# case analysis and names the register at the mean clock arrival, so it
# needs neither SIGNOFF_MODE nor the sign-off command's helper.
handoff_design = $(word 1,$(subst -, ,$*))
handoff_mode   = $(word 2,$(subst -, ,$*))

$(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS)): handoff-sdc-%: handoff-views
	SIGNOFF_MODE=$(handoff_mode) SDC_DESIGN=$(handoff_design) SDC_NETLIST=$(HANDOFF_STAGE)/$(handoff_design).v \
	  SDC_SPEF=$(HANDOFF_STAGE)/$(handoff_design)_ss.spef SDC_LIBERTY=$(HANDOFF_SDC_LIBERTY_$(handoff_design)) \
	  SDC_OUTPUT=$(HANDOFF_STAGE)/$(handoff_design)_$(handoff_mode).sdc \
	  sta -no_splash -exit scripts/write_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|clock|written|write_sdc)" $(HANDOFF_WORK)/sdc_$*.log; exit $$status

# ----------------------------------------------------------------------------
# Check and manifest
# ----------------------------------------------------------------------------

handoff-check: handoff-views
	$(call partition_places,handoff_places.json)
	set -o pipefail; $(PYTHON_EXE) scripts/check_gds.py --gds $(HANDOFF_STAGE)/vlsu.gds \
	  --places $(HANDOFF_WORK)/handoff_places.json | tee $(HANDOFF_WORK)/handoff_check_gds.log

handoff-manifest: handoff-check $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))
	scripts/manifest.py $(HANDOFF_STAGE)

handoff: handoff-manifest
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	@echo "handoff: $(HANDOFF_DIR) holds $$(($$(ls $(HANDOFF_DIR) | wc -l) - 1)) views and MANIFEST.txt"

# ----------------------------------------------------------------------------
# Figure tables
# ----------------------------------------------------------------------------

# The tables of the hand-off notes are read from the folder and from the logs
# of make handoff and make check-gds-selftest. The run's name and the commit
# cannot be read from them, so both must be given:
#   make handoff-figures HANDOFF_RUN=m6c HANDOFF_COMMIT=77b57d7
HANDOFF_RUN      ?=
HANDOFF_COMMIT   ?=
HANDOFF_BANK_RUN ?= $(BANK_ECO_VARIANT)
HANDOFF_FIGURES  ?= doc/handoff_figures.rst

.PHONY: handoff-figures handoff-figures-selftest

handoff-figures:
	@test -n "$(HANDOFF_RUN)" -a -n "$(HANDOFF_COMMIT)" || \
	  { echo "handoff-figures: set HANDOFF_RUN and HANDOFF_COMMIT"; exit 1; }
	scripts/handoff_figures.py --run $(HANDOFF_RUN) --bank-run $(HANDOFF_BANK_RUN) \
	  --commit $(HANDOFF_COMMIT) --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --output $(HANDOFF_FIGURES)

# A removed log and a spoiled manifest line must each be refused.
handoff-figures-selftest:
	tests/handoff_figures/selftest.sh $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_WORK)/figures_selftest
