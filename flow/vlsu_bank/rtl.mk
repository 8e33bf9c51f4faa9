# ============================================================================
# rtl.mk : source files of the bank partition
# ============================================================================

BANK_RTL = rtl/vlsu_pkg.sv \
           rtl/vlsu_bank.sv \
           rtl/vlsu_bank_request.sv \
           rtl/vlsu_store_queue.sv \
           rtl/vlsu_bank_drain.sv \
           rtl/vlsu_bank_return.sv \
           rtl/vlsu_sram.sv \
           rtl/vlsu_bist.sv \
           rtl/vlsu_clock_gate.sv

# The store-queue depth sizes the banks and the top's credits alike. It comes
# from the package unless make is given SQ_DEPTH.
ifndef SQ_DEPTH
SQ_DEPTH := $(shell sed -n 's/^ *localparam int SQ_DEPTH = \([0-9]*\);.*/\1/p' \
              $(dir $(lastword $(MAKEFILE_LIST)))../../rtl/vlsu_pkg.sv)
endif
ifeq ($(SQ_DEPTH),)
$(error SQ_DEPTH was not found in rtl/vlsu_pkg.sv)
endif
