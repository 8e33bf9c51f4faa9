#!/usr/bin/env python3
# ============================================================================
# top_activity.py : workload activity and cell power of the top
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bank_activity import PLATFORM, ROOT, cell_models, newer, run  # noqa: E402


# ----------------------------------------------------------------------------
# Workload trace of the RTL
# ----------------------------------------------------------------------------

def trace_workload(out, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = design["files"] + ["tb/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"]
    sources += design["bench"]["files"] + ["scripts/ir/top_trace.sv"]
    workload = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry]
    if len(workload) != 1:
        sys.exit("top_activity: design.json has no single +test=workload run")
    period = design["clocks"][0]["period_ns"]

    binary = out / "rtl" / "top_trace"
    if newer(binary, [ROOT / source for source in sources]):
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "ir_top_trace", "-Mdir", str(out / "rtl"), "-o", binary.name,
             "-j", str(threads)] + sources,
            out / "rtl_build.log", cwd=ROOT)

    trace = out / "trace.txt"
    log = out / "workload.log"
    run([str(binary)] + workload[0].split() + ["+verilator+quiet", f"+period_ns={period}",
                                               f"+trace={trace}"], log, cwd=ROOT, timeout=600)
    text = log.read_text()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        sys.exit(f"top_activity: the workload run did not pass (see {log})")
    return trace, workload[0], period


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="top database")
    parser.add_argument("--netlist", required=True, help="its netlist")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rates", required=True, help="rates.txt of bank 0, for the window")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()

    # The window of sustained traffic is bank 0's, as in the banks' power
    window = [line.split() for line in Path(args.rates).read_text().splitlines() if line.startswith("window")]
    if len(window) != 1:
        sys.exit(f"top_activity: no window in {args.rates}")
    first, last, cycles = (int(value) for value in window[0][1:4])

    trace, workload, period = trace_workload(out, args.threads)
    rows = []
    for line in trace.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"top_activity: unparsed trace line: {line[:80]}")
        rows.append(fields)
    if len(rows) <= last:
        sys.exit(f"top_activity: the trace ends at cycle {len(rows) - 1}, before {last}")

    with open(out / "stimulus.hex", "w") as stimulus, open(out / "expected.hex", "w") as expected, \
            open(out / "banks.hex", "w") as banks:
        for row in rows[:last + 1]:
            stimulus.write(row[0] + "\n")
            expected.write(row[1] + "\n")
            banks.write(row[2] + "\n")

    # Netlist replay of the top's ports, the banks playing back their outputs
    liberty = cell_models(out, netlist)
    replay = out / "replay.vvp"
    run(["iverilog", "-g2012", "-o", str(replay), "-s", "ir_top_replay",
         f"-Pir_top_replay.CYCLES={last + 1}", f"-Pir_top_replay.PERIOD={period}",
         str(ROOT / "scripts/ir/top_replay.v"), str(netlist), str(out / "cells.v"),
         str(out / "extra_cells.v")],
        out / "replay_build.log")
    vcd = out / "top.vcd"
    run(["vvp", "-n", str(replay), f"+stimulus={out / 'stimulus.hex'}", f"+expected={out / 'expected.hex'}",
         f"+banks={out / 'banks.hex'}", f"+vcd={vcd}", f"+first={first}", f"+last={last}"],
        out / "replay.log", timeout=1800)
    result = re.search(r"REPLAY cycles \d+ to \d+, compared (\d+), mismatches (\d+)",
                       (out / "replay.log").read_text())
    if not result or int(result.group(1)) != cycles:
        sys.exit(f"top_activity: the replay did not finish (see {out / 'replay.log'})")
    if int(result.group(2)):
        sys.exit(f"top_activity: the netlist left the RTL in {result.group(2)} cycles"
                 f" (see {out / 'replay.log'})")

    # Power of each cell from the replay's activity
    environment = dict(os.environ,
                       IR_ODB=str(Path(args.odb).resolve()), IR_SDC=str(Path(args.sdc).resolve()),
                       IR_SPEF=str(Path(args.spef).resolve()),
                       IR_LIBERTY=" ".join(str(path) for path in liberty),
                       IR_VCD=str(vcd), IR_SCOPE="ir_top_replay/dut",
                       IR_TOP_CELLS=str(out / "cells.tsv"), PLATFORM_DIR=str(PLATFORM))
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/ir/top_sim_power.tcl")],
        out / "power.log", env=environment)

    summary = [
        f"workload   {workload} on {netlist}, banks from their RTL",
        f"window     cycles {first} to {last} ({cycles} cycles of {period} ns)",
        f"replay     {result.group(1)} cycles compared with the RTL, no mismatch",
    ]
    summary += [line for line in (out / "power.log").read_text().splitlines() if line.startswith("TOP")]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
