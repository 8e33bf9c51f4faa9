# ============================================================================
# views.mk : hand-off views of the bank partition
# ============================================================================

# Included by the Makefile after the bank partition's variables.

BANK_VIEW_SOURCE  ?= 6_final
BANK_VIEW_RESULTS ?= $(BANK_ECO_RESULTS)
BANK_VIEW_DB      ?= $(BANK_VIEW_RESULTS)/$(BANK_VIEW_SOURCE).odb
BANK_VIEW_DIR     ?= $(BANK_WORK)/views
BANK_VIEW_SDC     ?= constraints/vlsu_bank_func.sdc
BANK_VIEW_THREADS ?= 2
BANK_VIEW_CORNERS  = ss tt ff

BANK_VIEW_LEF  = $(BANK_VIEW_DIR)/vlsu_bank.lef
BANK_VIEW_LIBS = $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEW_DIR)/vlsu_bank_$(corner).lib)
BANK_VIEW_SPEF = $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEW_DIR)/vlsu_bank_$(corner).spef)

BANK_VIEW_RUN = $(BANK_ORFS) NUM_CORES=$(BANK_VIEW_THREADS) run \
                RUN_SCRIPT=$(abspath flow/lib/write_views.tcl) \
                LOG_DIR=$(abspath $(BANK_VIEW_DIR))/logs \
                VIEW_DB=$(abspath $(BANK_VIEW_DB)) VIEW_DIR=$(abspath $(BANK_VIEW_DIR)) \
                VIEW_SDC=$(abspath $(BANK_VIEW_SDC))

.PHONY: bank-views bank-handoff bank-handoff-source

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

bank-views: $(BANK_VIEW_LEF) $(BANK_VIEW_LIBS) $(BANK_VIEW_DIR)/vlsu_bank_ss_clock.txt

$(BANK_VIEW_RESULTS)/6_final.odb $(BANK_VIEW_RESULTS)/6_final.v $(BANK_VIEW_RESULTS)/6_final.sdc \
$(BANK_VIEW_RESULTS)/6_final.gds: $(BANK_STAMPS)/eco.done

$(BANK_VIEW_LEF): $(BANK_VIEW_DB) flow/lib/write_views.tcl
	$(BANK_VIEW_RUN) VIEW=lef RUN_LOG_NAME_STEM=lef

# One session for each corner. A routed source also gives that corner's
# SPEF.
#
# The model's checks are scalars taken at a zero input slew, and it has no
# slew limit, so the top saw none of the 2 ns edges that long channel wires
# brought to the partition pins. A limit of 250 ps keeps the first cell
# inside the partition under the library's 320 ps and its delay close to
# the model's. The model's area is the sum of the placed cells, so it is
# replaced by the abstract's outline.
$(BANK_VIEW_DIR)/vlsu_bank_%.lib: $(BANK_VIEW_DB) flow/lib/write_views.tcl $(BANK_VIEW_SDC) | $(BANK_VIEW_LEF)
	$(BANK_VIEW_RUN) VIEW=$* RUN_LOG_NAME_STEM=lib_$*
	scripts/liberty_area.py --lef $(BANK_VIEW_LEF) $@
	sed -i 's/^  library_features(.*);$$/&\n  default_max_transition : 250;/' $@
	@grep -q "^  default_max_transition : 250;" $@ || \
	  { echo "bank-views: no slew limit in $@"; exit 1; }
	@grep -q "library (vlsu_bank_$*)" $@ || \
	  { echo "bank-views: $@ does not name its library vlsu_bank_$*"; exit 1; }

# The session also writes the register clock latency, which the top's feed
# balance reads.
$(BANK_VIEW_DIR)/vlsu_bank_%_clock.txt: $(BANK_VIEW_DIR)/vlsu_bank_%.lib
	@test -s $@ || { echo "bank-views: $@ is missing"; exit 1; }

$(BANK_VIEW_DIR)/vlsu_bank_%.spef: $(BANK_VIEW_DIR)/vlsu_bank_%.lib
	@test -s $@ || { echo "bank-handoff: $@ is missing, as $(BANK_VIEW_SOURCE) is not routed"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist, parasitics, constraints and layout
# ----------------------------------------------------------------------------

# These come from the routed database only.
bank-handoff: bank-handoff-source bank-views $(BANK_VIEW_SPEF) $(BANK_VIEW_DIR)/vlsu_bank.v \
              $(BANK_VIEW_DIR)/vlsu_bank.sdc $(BANK_VIEW_DIR)/vlsu_bank.gds

bank-handoff-source:
	@test "$(BANK_VIEW_SOURCE)" = 6_final || \
	  { echo "bank-handoff: the views are from $(BANK_VIEW_SOURCE), not from 6_final"; exit 1; }

$(BANK_VIEW_DIR)/vlsu_bank.v: $(BANK_VIEW_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(BANK_VIEW_DIR)/vlsu_bank.sdc: $(BANK_VIEW_RESULTS)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

$(BANK_VIEW_DIR)/vlsu_bank.gds: $(BANK_VIEW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
