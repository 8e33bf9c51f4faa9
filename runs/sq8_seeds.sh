#!/usr/bin/env bash
# ============================================================================
# sq8_seeds.sh : store-stream rates at SQ_DEPTH 8 over seeds
# ============================================================================
#
# Usage: runs/sq8_seeds.sh [FIRST LAST]
# Runs the testbench that tests/run_sq8.sh builds on the stores run and the
# sq_full run for each seed from FIRST to LAST (default 1 to 500), and
# prints the tables of runs/sq8_seeds.rst, which this script generated.
# Logs and the rate of every seed (rates.txt) go to build/tb/sq8_seeds/.
# Exits non-zero when a run fails or gives no rate.

set -u
cd "$(dirname "$0")/.."

first=${1:-1}
last=${2:-500}
binary=build/tb/sq8/obj/vlsu_tb
package=build/tb/sq8/vlsu_pkg.sv
out=build/tb/sq8_seeds
mkdir -p "$out"

# The binary must be the SQ_DEPTH 8 build of tests/run_sq8.sh
if [[ ! -x "$binary" || ! -f "$package" ]]; then
  echo "sq8_seeds: $binary not found, run tests/run_sq8.sh first"
  exit 1
fi
if ! grep -q 'localparam int SQ_DEPTH = 8;' "$package"; then
  echo "sq8_seeds: $package is not at SQ_DEPTH 8"
  exit 1
fi

# Runs
failed=0
rows=()
for seed in $(seq "$first" "$last"); do
  row=$(printf '%-6s' "$seed")
  for run in stores sq_full; do
    log="$out/${run}_$seed.log"
    if [[ $run == stores ]]; then
      plusargs="+test=workload +store_percent=100 +count=3000"
    else
      plusargs="+test=sq_full"
    fi
    read -r -a arguments <<< "$plusargs +seed=$seed +sq_depth=8"
    timeout 300 "$binary" "${arguments[@]}" +verilator+quiet +period_ns=1.25 > "$log" 2>&1
    status=$?
    last_line=$(grep -v '^- ' "$log" | tail -1)

    # The sq_full run's own stream of random-word stores
    if [[ $run == stores ]]; then
      rate=$(awk '/^FIGURE unit_stride_per_kcycle/ {print $3}' "$log" | tail -1)
    else
      rate=$(sed -n 's/^BENCH unit-stride rate .* \([0-9]*\) for stores alone$/\1/p' "$log" | tail -1)
    fi

    if [[ $status -ne 0 || "$last_line" != "BENCH PASS" || -z "$rate" ]] || grep -q 'BENCH FAIL' "$log"; then
      echo "sq8_seeds: $run, seed $seed failed or gave no rate, see $log"
      failed=1
      rate=--
    fi
    row+=$(printf ' %-7s' "$rate")
  done
  rows+=("$row")
done

# Tables
printf '%s\n' "${rows[@]}" | sed 's/ *$//' > "$out/rates.txt"
rule="====== ======= ======="
echo "$rule"
echo "Rate   stores  sq_full"
echo "$rule"
awk '{for (c = 2; c <= 3; c++) if ($c != "--") {count[$c, c]++; rates[$c] = 1}}
     END {for (r in rates) printf "%-6s %-7s %s\n", r, count[r, 2] + 0, count[r, 3] + 0}' "$out/rates.txt" | sort -n
echo "$rule"
for column in 2 3; do
  awk -v c="$column" '$c != "--" {print $c}' "$out/rates.txt" | sort -n |
    awk -v c="$column" '
      {rate[NR] = $1; sum += $1; squares += $1 * $1}
      END {
        mean = sum / NR
        printf "column %d: %d seeds, lowest %s, %s, %s, highest %s, mean %.1f, standard deviation %.1f\n",
               c, NR, rate[1], rate[2], rate[3], rate[NR], mean, sqrt(squares / NR - mean * mean)
      }'
done
exit $failed
