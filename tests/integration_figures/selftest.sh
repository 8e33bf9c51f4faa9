#!/usr/bin/env bash
# ============================================================================
# selftest.sh : figure tables on good and spoiled inputs
# ============================================================================

# tests/integration_figures/selftest.sh WORK_DIR OPTION VALUE...
# The options are those of scripts/integration_figures.py but --work and
# --output, which the test sets itself.
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ]; then
  echo "usage: tests/integration_figures/selftest.sh WORK_DIR OPTION VALUE..."
  exit 1
fi
work="$1"
shift
declare -A option
arguments=("$@")
while [ $# -ge 2 ]; do
  option["$1"]="$2"
  shift 2
done
for name in --top-report --checks --bank-views; do
  if [ -z "${option[$name]:-}" ]; then
    echo "FAIL  selftest: $name is not given"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# One run with one input replaced: NAME FINDING OPTION VALUE
spoiled() {
  local name="$1" finding="$2" replaced="$3" value="$4"
  local output="$work/$name.rst" log="$work/$name.log" run=()
  local index=0
  while [ $index -lt ${#arguments[@]} ]; do
    if [ "${arguments[$index]}" = "$replaced" ]; then
      run+=("$replaced" "$value")
    else
      run+=("${arguments[$index]}" "${arguments[$((index + 1))]}")
    fi
    index=$((index + 2))
  done
  scripts/integration_figures.py "${run[@]}" --work "$work/$name" --output "$output" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && [ ! -e "$output" ] && grep -q "^FAIL  .*$finding" "$log"; then
    echo "PASS  $name refused: $(grep -m 1 "^FAIL" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit status $status, output $( [ -e "$output" ] && echo written || echo absent ), no '$finding' finding, see $log"
    failed=$((failed + 1))
  fi
}

# Missing sign-off report
spoiled missing_report "is missing or empty" --top-report "$work/no_such_report.json"

# Report without its IR check, and one with a figure that is not a number
python3 - "${option[--top-report]}" "$work" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
del report["checks"]["ir"]
json.dump(report, open(f"{sys.argv[2]}/report_without_ir.json", "w"))
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] = None
json.dump(report, open(f"{sys.argv[2]}/report_without_power.json", "w"))
PYTHON
spoiled report_without_ir "check 'ir' is missing" --top-report "$work/report_without_ir.json"
spoiled report_without_power "figure power_mw is None" --top-report "$work/report_without_power.json"

# A log line of the instance IR analysis that cannot be read
checks="$work/checks"
mkdir -p "$checks/logs"
for file in flat_func-ss.log flat_func-ff.log flat_shift-ss.log flat_shift-ff.log \
            logs/ir-checks.log logs/scan-shift-routed.log logs/bist-netlist.log; do
  cp "${option[--checks]}/$file" "$checks/$file"
done
sed -i -E '0,/^bank4 VDD/s/^(bank4 VDD +[a-z]+ +[0-9]+)\.([0-9]+)/\1,\2/' "$checks/logs/ir-checks.log"
if grep -q "^bank4 VDD" "$checks/logs/ir-checks.log" && ! grep -qE "^bank4 VDD +[a-z]+ +[0-9]+\.[0-9]+ " "$checks/logs/ir-checks.log"; then
  spoiled unreadable_ir_line "line not understood" --checks "$checks"
else
  echo "FAIL  unreadable_ir_line: the IR log could not be spoiled"
  failed=$((failed + 1))
fi

# An IR log in which the whole-die analysis's make call is missing, so that
# its lines cannot be told from the instance analysis's
checks_no_call="$work/checks_no_call"
mkdir -p "$checks_no_call/logs"
for file in flat_func-ss.log flat_func-ff.log flat_shift-ss.log flat_shift-ff.log \
            logs/ir-checks.log logs/scan-shift-routed.log logs/bist-netlist.log; do
  cp "${option[--checks]}/$file" "$checks_no_call/$file"
done
sed -i '/^make --no-print-directory ir-die$/d' "$checks_no_call/logs/ir-checks.log"
spoiled ir_without_die_call "are not found once each" --checks "$checks_no_call"

# Partition views whose abstract is not the one that sign-off judged
views="$work/bank_views"
mkdir -p "$views"
for file in "${option[--bank-views]}"/*; do
  ln -s "$(readlink -f "$file")" "$views/$(basename "$file")"
done
rm "$views/vlsu_bank.lef"
sed -E 's/^( *SIZE) [0-9.]+ BY/\1 120.0 BY/' "${option[--bank-views]}/vlsu_bank.lef" > "$views/vlsu_bank.lef"
spoiled other_abstract "is not the .* that .* judged" --bank-views "$views"

# Good inputs
log="$work/good.log"
if scripts/integration_figures.py "${arguments[@]}" --work "$work/good" --output "$work/good.rst" > "$log" 2>&1 \
    && grep -q "^\.\. part: end$" "$work/good.rst"; then
  echo "PASS  good inputs accepted: $(tail -n 1 "$log")"
  passed=$((passed + 1))
else
  echo "FAIL  good inputs refused, see $log"
  grep "^FAIL" "$log"
  failed=$((failed + 1))
fi

echo "integration_figures selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
