# ============================================================================
# models.mk : timing models of both levels against their netlists
# ============================================================================

# Included by the Makefile after flow/vlsu/views.mk.

MODEL_CHECK_DIR  ?= build/checks/models
MODEL_BANK_VIEWS ?= $(BANK_VIEW_DIR)
MODEL_TOP_VIEWS  ?= $(TOP_VIEW_DIR)
MODEL_THREADS    ?= 4
MODEL_CORNERS     = ss tt ff
MODEL_RUNS        = $(foreach level,vlsu_bank vlsu,$(addprefix $(level)-,$(MODEL_CORNERS)))

MODEL_VIEWS_vlsu_bank = $(MODEL_BANK_VIEWS)
MODEL_VIEWS_vlsu      = $(MODEL_TOP_VIEWS)

.PHONY: compare-models compare-models-selftest $(addprefix compare-models-,$(MODEL_RUNS))

# One session: LEVEL CORNER MODEL NAME. The log keeps the whole session,
# and the listing of each difference over the bar goes beside it.
define compare_model
	mkdir -p $(dir $(MODEL_CHECK_DIR)/$(4)) && env MODEL_LEVEL=$(1) MODEL_CORNER=$(2) MODEL_LIB=$(3) \
	  MODEL_NETLIST=$(MODEL_VIEWS_$(1))/$(1).v MODEL_SPEF=$(MODEL_VIEWS_$(1))/$(1)_$(2).spef \
	  MODEL_BANK_LIB=$(MODEL_BANK_VIEWS)/vlsu_bank_$(2).lib MODEL_REPORT=$(MODEL_CHECK_DIR)/$(4).txt \
	  sta -no_splash -threads $(MODEL_THREADS) -exit scripts/compare_models.tcl \
	  > $(MODEL_CHECK_DIR)/$(4).log 2>&1; \
	  status=$$?; sed -n '/^FAIL/p;/^bar/,$$p' $(MODEL_CHECK_DIR)/$(4).log; \
	  grep -q "^compare_models:" $(MODEL_CHECK_DIR)/$(4).log || tail -n 2 $(MODEL_CHECK_DIR)/$(4).log; \
	  exit $$status
endef

# ----------------------------------------------------------------------------
# Both levels at SS, TT and FF
# ----------------------------------------------------------------------------

compare-models: $(addprefix compare-models-,$(MODEL_RUNS))

# A static pattern, since compare-models-% would also match the self-test
$(addprefix compare-models-,$(MODEL_RUNS)): compare-models-%:
	$(call compare_model,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(MODEL_VIEWS_$(word 1,$(subst -, ,$*)))/$(subst -,_,$*).lib,$(subst -,_,$*))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The bank's SS model without the setup arc of req_valid must fail.
MODEL_SELFTEST_LIB = $(MODEL_CHECK_DIR)/selftest/vlsu_bank_ss.lib

compare-models-selftest:
	@mkdir -p $(dir $(MODEL_SELFTEST_LIB))
	python3 -c "import sys; text = open(sys.argv[1]).read(); \
	  pin = text.index('pin(\"req_valid\")'); check = text.index('timing_type : setup_rising', pin); \
	  start = text.rindex('      timing() {', pin, check); end = text.index('\n      }\n', check) + 9; \
	  open(sys.argv[2], 'w').write(text[:start] + text[end:])" \
	  $(MODEL_BANK_VIEWS)/vlsu_bank_ss.lib $(MODEL_SELFTEST_LIB)
	@test $$(grep -c "timing()" $(MODEL_SELFTEST_LIB)) -eq $$(( $$(grep -c "timing()" $(MODEL_BANK_VIEWS)/vlsu_bank_ss.lib) - 1 ))
	-$(call compare_model,vlsu_bank,ss,$(MODEL_SELFTEST_LIB),selftest/vlsu_bank_ss)
	@if grep -q "^FAIL  model lacks the setup rise arc of req_valid" $(MODEL_CHECK_DIR)/selftest/vlsu_bank_ss.log && \
	    grep -q "^compare_models: .* failed" $(MODEL_CHECK_DIR)/selftest/vlsu_bank_ss.log; then \
	  echo "compare-models-selftest: PASS, the model without one arc fails"; \
	else \
	  echo "compare-models-selftest: FAIL, the model without one arc was not caught"; exit 1; fi
