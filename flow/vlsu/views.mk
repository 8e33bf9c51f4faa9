# ============================================================================
# views.mk : hand-off views of the vlsu top
# ============================================================================

# Included by the Makefile after top.mk.

TOP_VIEW_RESULTS ?= $(TOP_ECO_RESULTS)
TOP_VIEW_STAMP   ?= $(TOP_STAMPS)/eco.done
TOP_VIEW_DB       = $(TOP_VIEW_RESULTS)/6_final.odb
TOP_VIEW_DIR     ?= $(TOP_PLACE_WORK)/views
TOP_VIEW_SDC     ?= constraints/vlsu_func.sdc
TOP_VIEW_THREADS ?= 4
TOP_VIEW_CORNERS  = ss tt ff

TOP_VIEW_LEF  = $(TOP_VIEW_DIR)/vlsu.lef
TOP_VIEW_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/vlsu_$(corner).lib)
TOP_VIEW_SPEF = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/vlsu_$(corner).spef)

TOP_VIEW_BANK_LIB_ss = $(BANK_LIB)
TOP_VIEW_BANK_LIB_tt = $(BANK_LIB_TYPICAL)
TOP_VIEW_BANK_LIB_ff = $(BANK_LIB_FAST)

TOP_VIEW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_PLACE_WORK)) \
               NUM_CORES=$(TOP_VIEW_THREADS) FLOW_VARIANT=eco run \
               RUN_SCRIPT=$(abspath flow/lib/write_views.tcl) \
               LOG_DIR=$(abspath $(TOP_VIEW_DIR))/logs \
               VIEW_DB=$(abspath $(TOP_VIEW_DB)) VIEW_DIR=$(abspath $(TOP_VIEW_DIR)) \
               VIEW_SDC=$(abspath $(TOP_VIEW_SDC))

.PHONY: top-views top-handoff

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

top-views: $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS)

$(TOP_VIEW_DB) $(TOP_VIEW_RESULTS)/6_final.v $(TOP_VIEW_RESULTS)/6_final.sdc \
$(TOP_VIEW_RESULTS)/6_final.gds: $(TOP_VIEW_STAMP)

$(TOP_VIEW_LEF): $(TOP_VIEW_DB) flow/lib/write_views.tcl
	$(TOP_VIEW_RUN) VIEW=lef RUN_LOG_NAME_STEM=lef

# One session for each corner, with the partitions' view of that corner in
# place of the slow one that the top's configuration lists. The session also
# extracts that corner's SPEF. The timing model's area is the sum of the
# placed cells, so it is replaced by the abstract's outline.
$(TOP_VIEW_DIR)/vlsu_%.lib: $(TOP_VIEW_DB) flow/lib/write_views.tcl $(TOP_VIEW_SDC) | $(TOP_VIEW_LEF)
	@$(subst run RUN_SCRIPT,print-ADDITIONAL_LIBS RUN_SCRIPT,$(TOP_VIEW_RUN)) \
	  ADDITIONAL_LIBS=$(TOP_VIEW_BANK_LIB_$*) | grep -qx "ADDITIONAL_LIBS: $(TOP_VIEW_BANK_LIB_$*)" || \
	  { echo "top-views: the $* session would not read $(TOP_VIEW_BANK_LIB_$*) alone"; exit 1; }
	$(TOP_VIEW_RUN) VIEW=$* ADDITIONAL_LIBS=$(TOP_VIEW_BANK_LIB_$*) RUN_LOG_NAME_STEM=lib_$*
	scripts/liberty_area.py --lef $(TOP_VIEW_LEF) $@
	@grep -q "library (vlsu_$*)" $@ || \
	  { echo "top-views: $@ does not name its library vlsu_$*"; exit 1; }

$(TOP_VIEW_DIR)/vlsu_%.spef: $(TOP_VIEW_DIR)/vlsu_%.lib
	@test -s $@ || { echo "top-handoff: $@ is missing"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist, parasitics, constraints and layout
# ----------------------------------------------------------------------------

top-handoff: top-views $(TOP_VIEW_SPEF) $(TOP_VIEW_DIR)/vlsu.v $(TOP_VIEW_DIR)/vlsu.sdc \
             $(TOP_VIEW_DIR)/vlsu.gds

$(TOP_VIEW_DIR)/vlsu.v: $(TOP_VIEW_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_DIR)/vlsu.sdc: $(TOP_VIEW_RESULTS)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_DIR)/vlsu.gds: $(TOP_VIEW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
