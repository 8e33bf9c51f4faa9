#!/usr/bin/env bash
# ============================================================================
# run.sh : testbench BIST runs on the final netlists
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/bist_netlist/run.sh [--selftest] [--top NETLIST] [--bank NETLIST]"
  echo "bist_netlist: FAIL"
  exit 2
}

selftest=0
top_netlist=build/flow/vlsu/results/asap7/vlsu/eco/6_final.v
bank_netlist=build/flow/vlsu_bank/views/vlsu_bank.v
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1 ;;
    --top)      [ $# -ge 2 ] || usage; top_netlist=$2; shift ;;
    --bank)     [ $# -ge 2 ] || usage; bank_netlist=$2; shift ;;
    *)          usage ;;
  esac
  shift
done

# Every way out, an unexpected one included, ends on a verdict line.
verdict=
finish() {
  if [ -z "$verdict" ]; then
    echo "bist_netlist: stopped before a verdict"
    echo "bist_netlist: FAIL"
    exit 1
  fi
}
trap finish EXIT

give_up() {
  echo "bist_netlist: $*"
  verdict=FAIL
  echo "bist_netlist: FAIL"
  exit 1
}

# Layout jobs share this machine, so these processes go first if memory runs out.
echo 800 > /proc/self/oom_score_adj

work=build/bist_netlist
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator yosys make python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
for file in "$top_netlist" "$bank_netlist" design.json tb/vlsu_tb.sv tb/fakeram_256x64.v \
            tb/cells/ICGx1_ASAP7_75t_R.v; do
  [ -f "$file" ] || give_up "$file not found"
done

# ----------------------------------------------------------------------------
# Runs and fault paths
# ----------------------------------------------------------------------------

# The bench names the failing macros by their RTL path, and the SRAM model
# matches the same options against its own path in the netlist. The two
# differ (vlsu_tb.dut.g_bank[5].u_bank.g_macro[2].u_sram/u_ram against
# ...u_sram.u_ram), so every fault option must select the same macros
# in both, and at least one.
spoiled_run="+test=bist +seed=7 +fakeram_fail=g_bank[3] +fakeram_fail_also=g_macro[1]"
python3 - "$top_netlist" "$bank_netlist" "$spoiled_run" > "$work/runs.txt" 2> "$work/runs.log" <<'EOF'
import json
import re
import sys

top_netlist, bank_netlist, spoiled_run = sys.argv[1:]


def instances(netlist, master):
    pattern = re.compile(r"^\s*" + master + r"\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(netlist) as lines:
        return [match.group(1).lstrip("\\") for match in map(pattern.match, lines) if match]


def index(name, scope):
    found = re.search(scope + r"\[(\d+)\]", name)
    if not found:
        sys.exit(f"instance {name} has no {scope}[N] in its name")
    return int(found.group(1))


banks = instances(top_netlist, "vlsu_bank")
macros = instances(bank_netlist, "fakeram_256x64")
if sorted(index(bank, "g_bank") for bank in banks) != list(range(8)):
    sys.exit(f"top netlist: vlsu_bank instances {banks}, expected g_bank[0] to g_bank[7]")
if sorted(index(macro, "g_macro") for macro in macros) != list(range(4)):
    sys.exit(f"bank netlist: fakeram_256x64 instances {macros}, expected g_macro[0] to g_macro[3]")

rtl_paths = {}
netlist_paths = {}
for bank in banks:
    for macro in macros:
        bit = 4 * index(bank, "g_bank") + index(macro, "g_macro")
        rtl_paths[bit] = f"vlsu_tb.dut.g_bank[{bit // 4}].u_bank.g_macro[{bit % 4}].u_sram.u_ram"
        netlist_paths[bit] = f"vlsu_tb.dut.{bank}.{macro}"


def failing(paths, options):
    return sum(1 << bit for bit, path in paths.items()
               if all(option in path for option in options))


runs = [entry for entry in json.load(open("design.json"))["bench"]["plusargs"]
        if entry.split()[0] in ("+test=bist", "+test=bist_fail")]
if len(runs) != 2:
    sys.exit(f"design.json lists {len(runs)} BIST runs, expected 2")
for name, run in [(entry.split()[0][6:], entry) for entry in runs] + [("selftest", spoiled_run)]:
    options = [argument.split("=", 1)[1] for argument in run.split()
               if argument.startswith(("+fakeram_fail=", "+fakeram_fail_also="))]
    fail_map = 0
    if options:
        fail_map = failing(rtl_paths, options)
        if fail_map == 0 or fail_map != failing(netlist_paths, options):
            sys.exit(f"{run}: the fault options select macros {failing(rtl_paths, options):08x} "
                     f"by RTL path and {failing(netlist_paths, options):08x} in the netlist")
    print(f"{name} {fail_map:08x} {run}")
EOF
[ $? -eq 0 ] || give_up "$(tail -1 "$work/runs.log")"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Behaviour only, so the slow corner serves for every Vt. Yosys leaves out
# the clock gate, which takes the model in tb/cells.
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    library=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$library" ] || give_up "no $group $vt slow-corner Liberty in the platform"
    libraries+=("$library")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || give_up "cannot write cell models (log in $work/cells.log)"

: > "$work/clock_gates.v"
for master in $(grep -ohE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$top_netlist" "$bank_netlist" | sort -u); do
  if [ "$master" != ICGx1_ASAP7_75t_R ]; then
    cat >> "$work/clock_gates.v" <<EOF
module $master (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
EOF
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# A build whose sources, options and Verilator are unchanged is reused,
# because the top level takes several minutes to compile. Verilator and
# the C++ compiler run one after the other, not as --binary does, to keep
# the peak below 6 GB (Verilator holds 2.5 GB, each compiler up to 1.3 GB).
sources=(tb/vlsu_tb.sv "$top_netlist" "$bank_netlist" tb/fakeram_256x64.v
         tb/cells/ICGx1_ASAP7_75t_R.v "$work/clock_gates.v" "$work/cells.v")
options=(--cc --exe --main --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
         --top-module vlsu_tb --Mdir "$work/obj" -o vlsu_tb)
build_time_limit=3600
stamp=$( { verilator --version; echo "${options[*]}"; cat "${sources[@]}"; } | sha256sum | cut -d' ' -f1)

start=$SECONDS
if [ -x "$work/obj/vlsu_tb" ] && [ "$(cat "$work/obj/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "build: reused $work/obj/vlsu_tb"
else
  rm -rf "$work/obj"
  if ! timeout "$build_time_limit" verilator "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 ||
     ! timeout "$build_time_limit" make -j 3 -C "$work/obj" -f Vvlsu_tb.mk >> "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    give_up "build failed or timed out (log in $work/build.log)"
  fi
  echo "$stamp" > "$work/obj/stamp"
  echo "build: $((SECONDS - start)) s"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

run_time_limit=600

# Runs the bench with the plusargs after the run name. Returns 0 when the
# bench passed, 1 when it failed and 2 when its log has no verdict (crash,
# time-out or a foreign ending).
simulate() {
  local name=$1
  shift
  local log=$work/$name.log
  local status=0
  local last
  local start=$SECONDS

  timeout "$run_time_limit" "$work/obj/vlsu_tb" "$@" +verilator+quiet +period_ns=1.25 \
    > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  echo "$name: $* ($((SECONDS - start)) s, exit $status, $(grep -m1 '^BENCH cycles' "$log" || echo 'no cycle count'))"
  grep -m5 '^BENCH FAIL' "$log" | sed 's/^/  /'

  if [ "$status" -ne 0 ] || ! grep -q "^BENCH test=${1#+test=} " "$log"; then
    echo "$name: no verdict (log in $log)"
    return 2
  fi
  if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    return 0
  fi
  if grep -q '^BENCH FAIL' "$log"; then
    return 1
  fi
  echo "$name: no verdict (log in $log)"
  return 2
}

if [ "$selftest" -eq 0 ]; then
  failed=0
  while read -r name _ run; do
    read -r -a arguments <<< "$run"
    simulate "$name" "${arguments[@]}" || failed=1
  done < <(grep -v '^selftest ' "$work/runs.txt")
  verdict=$([ "$failed" -eq 0 ] && echo PASS || echo FAIL)
  echo "bist_netlist: $verdict"
  exit "$failed"
fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The plain BIST run with a stuck bit in one macro. The bench expects a
# clean BIST there, so it must fail on the BIST status and on BIST_FAIL
# holding exactly that macro.
read -r name fail_map run < <(grep '^selftest ' "$work/runs.txt")
read -r -a arguments <<< "$run"
status=0
simulate "$name" "${arguments[@]}" || status=$?
status_seen=$(grep -c 'BIST_STATUS 110 at DONE, expected FAIL 0' "$work/$name.log")
map_seen=$(grep -c "APB read 010: $fail_map, expected 00000000 " "$work/$name.log")
if [ "$status" -eq 1 ] && [ "$status_seen" -gt 0 ] && [ "$map_seen" -gt 0 ]; then
  echo "selftest: the spoiled run fails with BIST_FAIL $fail_map"
  verdict=PASS
  echo "bist_netlist: PASS"
  exit 0
fi
echo "selftest: simulate returned $status, BIST status failures $status_seen, BIST_FAIL $fail_map reads $map_seen"
verdict=FAIL
echo "bist_netlist: FAIL"
exit 1
