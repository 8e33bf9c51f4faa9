#!/usr/bin/env bash
# ============================================================================
# run.sh : gate-level scan shift through every chain
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/scan_shift/run.sh [--selftest] [--bank BANK.odb] [--top TOP.odb]"
  echo "       [--bank-config config.mk] [--top-config config.mk] [--work DIR]"
  echo "       [--simulator icarus|verilator]"
  exit 2
}

selftest=0
bank_odb=build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24/3_place.odb
top_odb=
bank_config=flow/vlsu_bank/config.mk
top_config=flow/vlsu/config.mk
work=build/scan/shift
simulator=
while [ $# -gt 0 ]; do
  case $1 in
    --selftest)    selftest=1 ;;
    --bank)        bank_odb=$2; shift ;;
    --top)         top_odb=$2; shift ;;
    --bank-config) bank_config=$2; shift ;;
    --top-config)  top_config=$2; shift ;;
    --work)        work=$2; shift ;;
    --simulator)   simulator=$2; shift ;;
    *)             usage ;;
  esac
  shift
done

# Icarus takes 30 s at the bank and 7 minutes at the top, where Verilator
# takes under 5, nearly all of it compiling.
level=bank
if [ -n "$top_odb" ]; then
  level=top
fi
if [ -z "$simulator" ]; then
  simulator=$([ "$level" = top ] && echo verilator || echo icarus)
fi
dir=$work/$level
mkdir -p "$dir"

case $simulator in
  icarus)    simulator_tools="iverilog vvp" ;;
  verilator) simulator_tools="verilator" ;;
  *)         usage ;;
esac
for tool in openroad yosys $simulator_tools timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: $tool not found"
    echo "scan_shift: FAIL"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift: FLOW_HOME is not set"
  echo "scan_shift: FAIL"
  exit 1
fi
for file in "$bank_odb" ${top_odb:+"$top_odb"} "$bank_config" ${top_odb:+"$top_config"}; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: $file not found"
    echo "scan_shift: FAIL"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Chain lengths from the databases
# ----------------------------------------------------------------------------

# The chains must pass check_chains.py first. Its lengths are the ones the
# simulation must find.
chain_lengths() {
  local odb=$1
  local config=$2
  local log=$3
  if ! openroad -python -exit scripts/check_chains.py --odb "$odb" --config "$config" > "$log" 2>&1; then
    {
      grep -E '^(MISS|check_chains)' "$log" || tail -5 "$log"
      echo "scan_shift: chain check failed on $odb (log in $log)"
      echo "scan_shift: FAIL"
    } >&2
    exit 1
  fi
  awk '$1 == "chain" && $5 == "flip-flops," { print $2, $4 }' "$log"
}

chain_lengths "$bank_odb" "$bank_config" "$dir/check_bank.log" > "$dir/bank_lengths.txt"
if [ "$level" = top ]; then
  chain_lengths "$top_odb" "$top_config" "$dir/check_top.log" > "$dir/top_lengths.txt"
fi

# One hexadecimal length a line, chain 0 first. At the top, chain 4b+c
# runs through chain c of bank b.
python3 - "$level" "$dir" > "$dir/lengths.hex" <<'EOF'
import sys

level, folder = sys.argv[1], sys.argv[2]


def read(name):
    with open(f"{folder}/{name}") as lengths:
        return {int(chain): int(length) for chain, length in (line.split() for line in lengths)}


bank = read("bank_lengths.txt")
if level == "bank":
    chains = [bank[chain] for chain in range(4)]
else:
    top = read("top_lengths.txt")
    chains = [bank[chain % 4] for chain in range(32)] + [top[chain] for chain in range(32, 48)]
for length in chains:
    print(f"{length:x}")
EOF

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

write_netlist() {
  local odb=$1
  local netlist=$2
  cat > "$dir/write_netlist.tcl" <<EOF
read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
EOF
  if ! openroad -exit "$dir/write_netlist.tcl" > "$dir/write_netlist.log" 2>&1; then
    tail -5 "$dir/write_netlist.log"
    echo "scan_shift: cannot write a netlist from $odb"
    echo "scan_shift: FAIL"
    exit 1
  fi
}

netlists=("$dir/vlsu_bank.v")
write_netlist "$bank_odb" "$dir/vlsu_bank.v"
if [ "$level" = top ]; then
  netlists+=("$dir/vlsu.v")
  write_netlist "$top_odb" "$dir/vlsu.v"
fi

# Cell models from the slow-corner Liberty of every Vt. Yosys leaves out
# the clock gate, whose own model is in tb/cells.
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    library=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -1 || true)
    if [ -z "$library" ]; then
      echo "scan_shift: no $group $vt slow-corner Liberty in the platform"
      echo "scan_shift: FAIL"
      exit 1
    fi
    libraries+=("$library")
  done
done
if ! yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $dir/cells.v" \
     > "$dir/cells.log" 2>&1; then
  tail -5 "$dir/cells.log"
  echo "scan_shift: cannot write cell models"
  echo "scan_shift: FAIL"
  exit 1
fi

# Other clock gate sizes and Vt flavors that repair chose take the same model.
: > "$dir/clock_gates.v"
for master in $(grep -ohE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | sort -u); do
  if [ "$master" != ICGx1_ASAP7_75t_R ]; then
    cat >> "$dir/clock_gates.v" <<EOF
module $master (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
EOF
  fi
done
models=("$dir/cells.v" "$dir/clock_gates.v" tb/cells/ICGx1_ASAP7_75t_R.v tb/fakeram_256x64.v)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Builds and runs the bench on the netlists given after the run name.
# Returns 0 when every chain passed, 1 when a chain failed and 2 when the
# run gave no summary (build error, crash or time-out).
simulate() {
  local name=$1
  shift
  local run=$dir/$name
  local defines=()
  local status=0
  local summary
  local passed
  local failed

  if [ "$level" = top ]; then
    defines=(-DTOP)
  fi
  mkdir -p "$run"
  rm -rf "$run/sim.vvp" "$run/obj_dir" "$run/build.log" "$run/sim.log"

  if [ "$simulator" = icarus ]; then
    if ! timeout 600 iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$run/sim.vvp" \
         tests/scan_shift/scan_shift_tb.sv "$@" "${models[@]}" > "$run/build.log" 2>&1; then
      tail -20 "$run/build.log"
      echo "$name: build failed"
      return 2
    fi
    timeout 900 vvp -n "$run/sim.vvp" +lengths="$dir/lengths.hex" > "$run/sim.log" 2>&1 || status=$?
  else
    if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
         "${defines[@]}" --top-module scan_shift_tb --Mdir "$run/obj_dir" -o sim \
         tests/scan_shift/scan_shift_tb.sv "$@" "${models[@]}" > "$run/build.log" 2>&1; then
      tail -20 "$run/build.log"
      echo "$name: build failed"
      return 2
    fi
    timeout 900 "$run/obj_dir/sim" +lengths="$dir/lengths.hex" > "$run/sim.log" 2>&1 || status=$?
  fi

  grep -E '^(PASS|FAIL)' "$run/sim.log" || true
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/sim.log" || true)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "$name: no summary, simulator exit $status (log in $run/sim.log)"
    return 2
  fi
  echo "$name: $summary"

  read -r passed _ failed _ <<< "$summary"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    return 0
  fi
  return 1
}

if [ "$selftest" -eq 0 ]; then
  status=0
  simulate shift "${netlists[@]}" || status=$?
  if [ "$status" -eq 0 ]; then
    echo "scan_shift: PASS"
  else
    echo "scan_shift: FAIL"
  fi
  exit "$status"
fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The first SI pin of the last netlist is tied low in a copy, which must
# break exactly one chain (at the top, one of its own).
broken=("${netlists[@]}")
last=$((${#broken[@]} - 1))
copy=$dir/broken_$(basename "${broken[$last]}")
sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' "${broken[$last]}" > "$copy"
if [ "$(diff "${broken[$last]}" "$copy" | grep -c '^>')" -ne 1 ]; then
  echo "scan_shift: selftest could not break an SI pin"
  echo "scan_shift: selftest FAIL"
  exit 1
fi
broken[$last]=$copy

status=0
simulate broken "${broken[@]}" || status=$?
failed=$(grep -c '^FAIL chain' "$dir/broken/sim.log" 2> /dev/null || true)
failed=${failed:-0}
if [ "$status" -eq 1 ] && [ "$failed" -eq 1 ]; then
  echo "scan_shift: selftest PASS, the broken chain fails"
  exit 0
fi
echo "scan_shift: selftest FAIL, simulate returned $status with $failed failing chains"
exit 1
