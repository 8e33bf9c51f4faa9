# ============================================================================
# integration.mk : figure tables of the integration notes
# ============================================================================

# Included by the Makefile after flow/handoff.mk. The inputs default to
# where make signoff leaves them. The run's name and the commit it was
# built at cannot be read from the build, so both must be given:
#   make integration-figures INTEGRATION_RUN=m6c INTEGRATION_COMMIT=77b57d7

INTEGRATION_RUN         ?=
INTEGRATION_COMMIT      ?=
INTEGRATION_BANK_RUN    ?= $(BANK_ECO_VARIANT)
INTEGRATION_TOP_VIEWS   ?= $(TOP_VIEW_DIR)
INTEGRATION_BANK_VIEWS  ?= $(BANK_VIEW_DIR)
INTEGRATION_TOP_ODB     ?= $(CHECK_TOP_ODB)
INTEGRATION_CHECKS      ?= $(CHECK_DIR)
INTEGRATION_TOP_REPORT  ?= build/signoff/vlsu/report.json
INTEGRATION_BANK_REPORT ?= build/signoff/vlsu_bank/report.json
INTEGRATION_TOP_SDC     ?= $(HANDOFF_DIR)/vlsu_func.sdc
INTEGRATION_BANK_SDC    ?= $(HANDOFF_DIR)/vlsu_bank_func.sdc
INTEGRATION_WORK        ?= build/integration
INTEGRATION_OUTPUT      ?= doc/integration_figures.rst
INTEGRATION_THREADS     ?= 4

INTEGRATION_ARGUMENTS = --run $(INTEGRATION_RUN) --bank-run $(INTEGRATION_BANK_RUN) \
                        --commit $(INTEGRATION_COMMIT) \
                        --top-views $(INTEGRATION_TOP_VIEWS) --bank-views $(INTEGRATION_BANK_VIEWS) \
                        --top-odb $(INTEGRATION_TOP_ODB) --checks $(INTEGRATION_CHECKS) \
                        --top-report $(INTEGRATION_TOP_REPORT) --bank-report $(INTEGRATION_BANK_REPORT) \
                        --top-sdc $(INTEGRATION_TOP_SDC) --bank-sdc $(INTEGRATION_BANK_SDC) \
                        --threads $(INTEGRATION_THREADS)

.PHONY: integration-figures integration-figures-selftest integration-names

integration-names:
	@test -n "$(INTEGRATION_RUN)" -a -n "$(INTEGRATION_COMMIT)" || \
	  { echo "integration-figures: set INTEGRATION_RUN and INTEGRATION_COMMIT"; exit 1; }

# Four OpenSTA sessions, one after another, each on INTEGRATION_THREADS
integration-figures: integration-names
	scripts/integration_figures.py $(INTEGRATION_ARGUMENTS) \
	  --work $(INTEGRATION_WORK) --output $(INTEGRATION_OUTPUT)

# Six spoiled inputs must each be refused, then the good ones accepted.
integration-figures-selftest: integration-names
	tests/integration_figures/selftest.sh $(INTEGRATION_WORK)/selftest $(INTEGRATION_ARGUMENTS)
