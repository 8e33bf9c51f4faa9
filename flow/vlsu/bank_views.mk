# ============================================================================
# bank_views.mk : abstract and timing views of the bank partition
# ============================================================================

BANK_HOME     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_VIEWS    ?= $(BANK_HOME)/build/flow/vlsu_bank/views
BANK_LEF      ?= $(BANK_VIEWS)/vlsu_bank.lef
BANK_LIB      ?= $(BANK_VIEWS)/vlsu_bank_ss.lib
BANK_LIB_FAST ?= $(BANK_VIEWS)/vlsu_bank_ff.lib
BANK_GDS      ?= $(BANK_VIEWS)/vlsu_bank.gds
BANK_LIB_TYPICAL ?= $(BANK_VIEWS)/vlsu_bank_tt.lib
BANK_CLOCK       ?= $(BANK_VIEWS)/vlsu_bank_ss_clock.txt
BANK_CLOCK_FAST  ?= $(BANK_VIEWS)/vlsu_bank_ff_clock.txt
