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
