# ============================================================================
# ir_die.mk : whole-die static IR drop and its self-test
# ============================================================================

# The top's cells and all eight banks under the top grid, fed at the bumps
.PHONY: ir-die ir-die-selftest

ir-die:
	IR_BANK_ODB=$${IR_BANK_ODB:-$(CHECK_BANK_ODB)} IR_TOP_ODB=$${IR_TOP_ODB:-$(CHECK_TOP_ODB)} \
	  openroad -exit -no_splash -threads 1 scripts/ir_die.tcl

ir-die-selftest:
	IR_BANK_ODB=$${IR_BANK_ODB:-$(CHECK_BANK_ODB)} IR_TOP_ODB=$${IR_TOP_ODB:-$(CHECK_TOP_ODB)} \
	  tests/ir/die_selftest.sh
