#!/usr/bin/env bash
# ============================================================================
# selftest.sh : the IR check must fail on a spoiled input
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

out=build/ir/selftest
mkdir -p "$out"

# Bank 0 at five times its peak power, with the activity of the normal run
IR_OUT=$out IR_ACTIVITY=build/ir/activity IR_INSTANCES=0 IR_JOBS=1 \
  IR_SPOIL=tests/ir/power_scaled.tcl \
  openroad -exit -no_splash -threads 1 scripts/ir_instances.tcl > "$out/selftest.log" 2>&1
status=$?

grep -E '^bank0 ' "$out/selftest.log"
if [[ $status -ne 0 ]] && grep -q '^IR FAIL' "$out/selftest.log" \
   && grep -qE '^bank0 +VDD +FAIL' "$out/selftest.log" && grep -qE '^bank0 +VSS +FAIL' "$out/selftest.log"; then
  echo "ir selftest: the spoiled input failed, as it must"
  exit 0
fi
echo "ir selftest: the spoiled input was not caught (exit $status, see $out/selftest.log)"
exit 1
