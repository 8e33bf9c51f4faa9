#!/usr/bin/env bash
# ============================================================================
# selftest.sh : GDS read-back check on good and spoiled layouts
# ============================================================================

# tests/gds/selftest.sh TOP.gds PLACES.json WORK_DIR
set -u
cd "$(dirname "$0")/../.."
python="${PYTHON_EXE:-python3}"

if [ $# -ne 3 ]; then
  echo "usage: tests/gds/selftest.sh TOP.gds PLACES.json WORK_DIR"
  exit 1
fi
gds="$1"
places="$2"
work="$3"
mkdir -p "$work"

passed=0
failed=0

# Good layout
if "$python" scripts/check_gds.py --gds "$gds" --places "$places" > "$work/check_gds_good.log" 2>&1; then
  echo "PASS  good layout accepted: $(tail -1 "$work/check_gds_good.log")"
  passed=$((passed + 1))
else
  echo "FAIL  good layout refused, see $work/check_gds_good.log"
  grep "^FAIL" "$work/check_gds_good.log"
  failed=$((failed + 1))
fi

# Spoiled layouts, each refused with its own finding
for case in "empty:partition cell" "unplaced:partition instances" "mirrored:place g_bank\[4\]"; do
  fault="${case%%:*}"
  finding="${case#*:}"
  spoiled="$work/spoiled_$fault.gds"
  log="$work/check_gds_$fault.log"
  if ! "$python" scripts/spoil_gds.py --fault "$fault" "$gds" "$spoiled" > "$work/spoil_$fault.log" 2>&1; then
    echo "FAIL  $fault: the spoiled layout could not be written, see $work/spoil_$fault.log"
    failed=$((failed + 1))
    continue
  fi
  "$python" scripts/check_gds.py --gds "$spoiled" --places "$places" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $finding" "$log"; then
    echo "PASS  $fault layout refused: $(grep "^FAIL" "$log" | tr -s ' ' | paste -sd '|' | sed 's/|/; /g')"
    passed=$((passed + 1))
  else
    echo "FAIL  $fault layout: exit status $status, no '$finding' finding, see $log"
    failed=$((failed + 1))
  fi
  rm -f "$spoiled"
done

echo "check_gds selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
