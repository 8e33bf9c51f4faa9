#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation in Icarus
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

work=build/reset_x
bench=tests/reset_x/reset_x_tb.sv
models=(tb/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v)
time_limit=300

for tool in iverilog vvp timeout diff; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_x: $tool not found"
    echo "reset_x: FAIL"
    exit 1
  fi
done

# Builds and runs the bench on the RTL folder $2 with SQ_DEPTH $3 in
# $work/$1. Returns 0 when every check passed, 1 when a check failed and 2
# when the run gave no summary (build error, crash or time-out).
simulate() {
  local name=$1
  local rtl=$2
  local depth=$3
  local dir=$work/$name
  local status=0
  local summary
  local passed
  local failed

  mkdir -p "$dir"
  rm -f "$dir/sim.vvp" "$dir/build.log" "$dir/sim.log" "$dir/vlsu_pkg.sv"

  # The depth is set in a copy of the package, which sizes both levels
  sed "s/localparam int SQ_DEPTH = [0-9]*;/localparam int SQ_DEPTH = $depth;/" \
    "$rtl/vlsu_pkg.sv" > "$dir/vlsu_pkg.sv"
  if [ "$(grep -c "localparam int SQ_DEPTH = $depth;" "$dir/vlsu_pkg.sv")" -ne 1 ]; then
    echo "$name: SQ_DEPTH was not found in $rtl/vlsu_pkg.sv"
    return 2
  fi

  # The bench goes first, so that its timescale also holds for the RTL.
  if ! iverilog -g2012 -s reset_x_tb -P "reset_x_tb.SQ_DEPTH=$depth" -o "$dir/sim.vvp" \
       "$bench" "$dir/vlsu_pkg.sv" $(ls "$rtl"/*.sv | grep -v /vlsu_pkg.sv) "${models[@]}" > "$dir/build.log" 2>&1; then
    cat "$dir/build.log"
    echo "$name: build failed"
    return 2
  fi

  timeout "$time_limit" vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1 || status=$?
  grep -E '^(FAIL|NOTE)' "$dir/sim.log" || true

  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" || true)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "$name: no summary, vvp exit $status (log in $dir/sim.log)"
    return 2
  fi
  echo "$name: $summary"

  read -r passed _ failed _ <<< "$summary"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    return 0
  fi
  return 1
}

# Deletes exactly one line, matched by the pattern $3, from a copy of the RTL
# file $2, runs the bench on the copy at SQ_DEPTH $4 (16 if not given), and
# returns 0 only when a check fails.
fault() {
  local name=$1
  local file=$2
  local pattern=$3
  local depth=${4:-16}
  local rtl=$work/$name/rtl
  local deleted
  local status=0

  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp rtl/*.sv "$rtl/"
  sed -i "/$pattern/d" "$rtl/$(basename "$file")"

  deleted=$(diff "$file" "$rtl/$(basename "$file")" | grep -c '^<' || true)
  if [ "$deleted" -ne 1 ]; then
    echo "$name: the fault deleted $deleted lines of $file, not one"
    return 1
  fi
  echo "$name: deleted from $file:"
  diff "$file" "$rtl/$(basename "$file")" | grep '^<' || true

  simulate "$name" "$rtl" "$depth" || status=$?
  case $status in
    1) echo "$name: caught" ; return 0 ;;
    0) echo "$name: not caught, every check passed" ; return 1 ;;
    *) echo "$name: the run failed without a summary" ; return 1 ;;
  esac
}

mode=${1:-}

case $mode in
  "")
    # Both ends of the allowed store queue depth and the RTL default
    misses=0
    for depth in 8 16 24; do
      simulate "clean_sq$depth" rtl "$depth" || misses=$((misses + 1))
    done
    if [ "$misses" -eq 0 ]; then
      echo "reset_x: PASS"
    else
      echo "reset_x: FAIL, $misses runs with misses"
      exit 1
    fi
    ;;

  --selftest)
    # Three faults remove a synchronous reset. The last leaves the arbiter
    # at its own default depth of 16 beside 8-entry banks.
    misses=0
    fault completion_valid rtl/vlsu_completion.sv "^ *cpl_valid *<= 1'b0;\$" || misses=$((misses + 1))
    fault completion_count rtl/vlsu_completion.sv "^ *entry_count *<= 3'd0;\$" || misses=$((misses + 1))
    fault store_queue_valid rtl/vlsu_store_queue.sv "^ *entry_valid <= '0;\$" || misses=$((misses + 1))
    fault credit_depth rtl/vlsu.sv "^    \.SQ_DEPTH (SQ_DEPTH)\$" 8 || misses=$((misses + 1))
    if [ "$misses" -eq 0 ]; then
      echo "reset_x selftest: PASS"
    else
      echo "reset_x selftest: FAIL, $misses faults not caught"
      exit 1
    fi
    ;;

  *)
    echo "usage: tests/reset_x/run.sh [--selftest]"
    exit 2
    ;;
esac
