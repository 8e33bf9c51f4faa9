#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench with Verilator and run it
# ============================================================================
#
# Usage: tests/run_bench.sh [PATTERN]
# Runs every plusargs entry of design.json whose text contains PATTERN.
# Logs go to build/tb/. Exits non-zero when a build or a run fails.

set -u
cd "$(dirname "$0")/.."

out=build/tb
pattern=${1:-}
mkdir -p "$out"

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + ["tb/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"] + design["bench"]["files"]:
    print(name)
')
mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')

# Build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       --top-module vlsu_tb -Mdir "$out/obj" -o vlsu_tb -j 3 \
       "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "run_bench: build failed, see $out/build.log"
  exit 1
fi

# Runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  [[ -n "$pattern" && "$run" != *"$pattern"* ]] && continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  read -r -a arguments <<< "$run"
  timeout 120 "$out/obj/vlsu_tb" "${arguments[@]}" +verilator+quiet +period_ns=1.25 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-4s %6.2f s  %-60s %s\n' "$verdict" "$seconds" "$run" "$figures"
  if [[ $verdict == FAIL ]]; then
    grep -m3 'BENCH FAIL' "$log" | sed 's/^/       /'
  fi
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
