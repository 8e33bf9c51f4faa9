#!/usr/bin/env bash
# ============================================================================
# run_sq8.sh : store streams with SQ_DEPTH 8
# ============================================================================
#
# Usage: tests/run_sq8.sh
# Builds the testbench with the store queue at its smallest allowed depth
# and requires one partial-mask unit-stride store per cycle. Logs go to
# build/tb/sq8/. Exits non-zero on any failure.

set -u
cd "$(dirname "$0")/.."

out=build/tb/sq8
mkdir -p "$out"

# The sign-off bench may not override parameters, so this build uses a
# copy of the bench whose one instance sets SQ_DEPTH.
bench="$out/vlsu_tb_sq8.sv"
sed 's/^  vlsu dut (/  vlsu #(.SQ_DEPTH(8)) dut (/' tb/vlsu_tb.sv > "$bench"
if [[ $(grep -c 'vlsu #(.SQ_DEPTH(8)) dut (' "$bench") -ne 1 ]]; then
  echo "run_sq8: the dut instance was not found in tb/vlsu_tb.sv"
  exit 1
fi

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + ["tb/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"]:
    print(name)
')

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       --top-module vlsu_tb -Mdir "$out/obj" -o vlsu_tb -j 3 \
       "${sources[@]}" "$bench" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "run_sq8: build failed, see $out/build.log"
  exit 1
fi

# Run name, plusargs, required unit-stride rate (empty for none)
runs=(
  "stores|+test=workload +store_percent=100 +count=3000 +seed=21 +sq_depth=8|1000"
  "sequence|+test=workload +store_percent=100 +count=3000 +seed=24 +sequential +sq_depth=8|1000"
  "workload|+test=workload +count=3000 +seed=22 +sq_depth=8|1000"
  "sq_full|+test=sq_full +seed=23 +sq_depth=8|1000"
)

failed=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name plusargs rate <<< "$entry"
  read -r -a arguments <<< "$plusargs"
  log="$out/$name.log"
  timeout 300 "$out/obj/vlsu_tb" "${arguments[@]}" +verilator+quiet +period_ns=1.25 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  verdict=PASS
  if [[ $status -ne 0 || "$last" != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
  fi
  if [[ -n "$rate" ]]; then
    while read -r seen; do
      [[ "$seen" == "$rate" ]] || verdict=FAIL
    done < <(grep '^FIGURE unit_stride_per_kcycle' "$log" | awk '{print $3}')
    grep -q '^FIGURE unit_stride_per_kcycle' "$log" || verdict=FAIL
  fi
  [[ $verdict == FAIL ]] && failed=1
  printf '%-4s %-9s %s\n' "$verdict" "$name" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  [[ $verdict == FAIL ]] && grep -m3 'BENCH FAIL' "$log" | sed 's/^/     /'
done
exit $failed
