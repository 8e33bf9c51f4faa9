# ============================================================================
# ir_die.mk : whole-die static IR drop and its self-test
# ============================================================================

# The top's cells and all eight banks under the top grid, fed at the bumps
.PHONY: ir-die ir-die-selftest

ir-die:
	openroad -exit -no_splash -threads 1 scripts/ir_die.tcl

ir-die-selftest:
	tests/ir/die_selftest.sh
