#!/usr/bin/env bash
# ============================================================================
# run.sh : own area, Vt and flat timing checks on spoiled inputs
# ============================================================================

# Every case below must make its check fail. The inputs default to the
# routed databases and netlists, and can be set by name:
#   BANK_ODB=... TOP_ODB=... BANK_NETLIST=... TOP_NETLIST=... tests/own_checks/run.sh

set -u
cd "$(dirname "$0")/../.."

bank_results=build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24
top_results=build/flow/vlsu/results/asap7/vlsu/base
BANK_ODB=${BANK_ODB:-$bank_results/6_final.odb}
TOP_ODB=${TOP_ODB:-$top_results/6_final.odb}
BANK_NETLIST=${BANK_NETLIST:-$bank_results/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-$top_results/6_final.v}
work=build/views/own_checks
mkdir -p "$work"

for input in "$BANK_ODB" "$TOP_ODB" "$BANK_NETLIST" "$TOP_NETLIST"; do
  if [[ ! -f $input ]]; then
    echo "own_checks: $input is missing"
    echo "own_checks: FAIL"
    exit 1
  fi
done

wrong=0

# Runs the command after the case name, shows its last lines, and counts
# the case as wrong unless the command fails.
must_fail() {
  local name=$1
  shift
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "WRONG $name: the check passed"
    wrong=$((wrong + 1))
  else
    echo "ok    $name: the check failed as it must"
  fi
  grep -E "^(FAIL|selftest)" "$log" | head -8 | sed 's/^/        /'
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

if python3 scripts/check_vt.py --selftest > "$work/vt_selftest.log" 2>&1; then
  echo "ok    vt_selftest: $(tail -1 "$work/vt_selftest.log")"
else
  echo "WRONG vt_selftest: $(tail -1 "$work/vt_selftest.log")"
  wrong=$((wrong + 1))
fi

# The footprint test of the threshold-voltage swaps on the kit's LEFs
if openroad -no_init -exit tests/own_checks/vt_footprint.tcl > "$work/vt_footprint.log" 2>&1 &&
   grep -q "^selftest: PASS" "$work/vt_footprint.log"; then
  echo "ok    vt_footprint: $(grep '^selftest' "$work/vt_footprint.log")"
else
  echo "WRONG vt_footprint: $(grep '^selftest' "$work/vt_footprint.log" || tail -1 "$work/vt_footprint.log")"
  wrong=$((wrong + 1))
fi

# Every RVT cell of the bank turned SLVT
sed -E 's/^(\s*\\?\w+_ASAP7_75t_)R /\1SL /' "$BANK_NETLIST" > "$work/bank_slvt.v"
must_fail vt_all_slvt python3 scripts/check_vt.py --netlist "$TOP_NETLIST" --netlist "$work/bank_slvt.v"

# ----------------------------------------------------------------------------
# Utilization, channels and outline
# ----------------------------------------------------------------------------

openroad -python -exit tests/own_checks/spoil_area.py --bank "$BANK_ODB" "$work/bank_spoiled.odb" > "$work/spoil_bank.log" 2>&1
openroad -python -exit tests/own_checks/spoil_area.py --top "$TOP_ODB" "$work/top_spoiled.odb" > "$work/spoil_top.log" 2>&1
must_fail area_spoiled openroad -python -exit scripts/check_area.py \
  --bank "$work/bank_spoiled.odb" --top "$work/top_spoiled.odb"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

flat() {
  env SIGNOFF_MODE=func FLAT_CORNER=ss FLAT_REPORT_DIR="$work/flat" "$@" sta -no_splash -exit scripts/flat_timing.tcl
}

# A SPEF that does not exist
must_fail flat_missing_spef flat FLAT_TOP_NETLIST="$TOP_NETLIST" FLAT_BANK_NETLIST="$BANK_NETLIST" \
  FLAT_TOP_SPEF="$work/none.spef" FLAT_BANK_SPEF="$work/none.spef"

# A top whose eighth partition has another name
sed 's/\\g_bank\[7\]\.u_bank /\\g_bank_7.u_bank /' "$TOP_NETLIST" > "$work/top_seven.v"
must_fail flat_seven_banks flat FLAT_TOP_NETLIST="$work/top_seven.v" FLAT_BANK_NETLIST="$BANK_NETLIST"

echo "own_checks: $wrong wrong"
[[ $wrong -eq 0 ]] && echo "own_checks: PASS" || { echo "own_checks: FAIL"; exit 1; }
