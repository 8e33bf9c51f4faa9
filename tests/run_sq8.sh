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

# The sign-off bench may not override parameters, and the banks take their
# depth from the package, so this build uses a copy of the package with
# SQ_DEPTH 8 in place of the original.
package="$out/vlsu_pkg.sv"
sed 's/localparam int SQ_DEPTH = [0-9]*;/localparam int SQ_DEPTH = 8;/' rtl/vlsu_pkg.sv > "$package"
if [[ $(grep -c 'localparam int SQ_DEPTH = 8;' "$package") -ne 1 ]]; then
  echo "run_sq8: SQ_DEPTH was not found in rtl/vlsu_pkg.sv"
  exit 1
fi
bench=tb/vlsu_tb.sv

mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"] + ["tb/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"]:
    print(sys.argv[1] if name == "rtl/vlsu_pkg.sv" else name)
' "$package")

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

# Listed misses
# A run named in signoff/pending as sq8_NAME is reported as a listed miss.
# It still runs, and a listed run that passes fails the script, so that its
# row is removed.
listed() {
  grep -q "^sq8_$1[[:space:]]" signoff/pending 2>/dev/null
}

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
  if listed "$name"; then
    if [[ $verdict == FAIL ]]; then
      verdict=MISS
    else
      verdict=FAIL
      echo "run_sq8: $name passes but is listed in signoff/pending"
    fi
  fi
  [[ $verdict == FAIL ]] && failed=1
  printf '%-4s %-9s %s\n' "$verdict" "$name" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  [[ $verdict != PASS ]] && grep -m3 'BENCH FAIL' "$log" | sed 's/^/     /'
done
exit $failed
