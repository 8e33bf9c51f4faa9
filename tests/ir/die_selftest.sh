#!/usr/bin/env bash
# ============================================================================
# die_selftest.sh : the whole-die IR check must fail on a spoiled input
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

out=build/ir_die/selftest
mkdir -p "$out"

# The whole die at five times its peak power, with the activity and top
# power of the normal run
IR_DIE_OUT=$out IR_SPOIL=tests/ir/die_power_scaled.tcl \
  openroad -exit -no_splash -threads 1 scripts/ir_die.tcl > "$out/selftest.log" 2>&1
status=$?

grep -E '^(VDD|VSS) +worst' "$out/selftest.log"
if [[ $status -ne 0 ]] && grep -q '^IR DIE FAIL' "$out/selftest.log" \
   && grep -qE '^VDD +worst .* FAIL' "$out/selftest.log" && grep -qE '^VSS +worst .* FAIL' "$out/selftest.log" \
   && grep -qE '^scale 5\.0' "$out/result.txt"; then
  echo "ir die selftest: the spoiled input failed, as it must"
  exit 0
fi
echo "ir die selftest: the spoiled input was not caught (exit $status, see $out/selftest.log)"
exit 1
