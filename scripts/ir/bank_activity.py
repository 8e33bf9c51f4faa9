#!/usr/bin/env python3
# ============================================================================
# bank_activity.py : workload activity and cell power of one bank
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY = PLATFORM / "lib" / "NLDM"

# Typical corner, as sign-off's power check
LIBERTY = [
    "asap7sc7p5t_AO_{vt}VT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}VT_TT_nldm_220123.lib",
]
THRESHOLDS = ["L", "R", "SL"]

INPUT_BITS = 628
OUTPUT_BITS = 76


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        sys.exit("bank_activity: failed: {}\n  {}\n(see {})".format(
            " ".join(str(part) for part in command[:3]), "\n  ".join(tail), log))


def newer(target, sources):
    if not target.exists():
        return True
    stamp = target.stat().st_mtime
    return any(Path(source).stat().st_mtime > stamp for source in sources)


# ----------------------------------------------------------------------------
# Workload trace of the RTL
# ----------------------------------------------------------------------------

def trace_workload(out, bank, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = design["files"] + ["tb/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"]
    sources += design["bench"]["files"] + ["scripts/ir/bank_trace.sv"]
    workload = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry]
    if len(workload) != 1:
        sys.exit("bank_activity: design.json has no single +test=workload run")
    period = design["clocks"][0]["period_ns"]

    binary = out / "rtl" / f"bank_trace_{bank}"
    if newer(binary, [ROOT / source for source in sources]):
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "ir_bank_trace", f"-GBANK={bank}", "-Mdir", str(out / "rtl"),
             "-o", binary.name, "-j", str(threads)] + sources,
            out / "rtl_build.log", cwd=ROOT)

    trace = out / "trace.txt"
    log = out / "workload.log"
    run([str(binary)] + workload[0].split() + ["+verilator+quiet", f"+period_ns={period}",
                                               f"+trace={trace}"], log, cwd=ROOT, timeout=600)
    text = log.read_text()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        sys.exit(f"bank_activity: the workload run did not pass (see {log})")
    figure = re.search(r"FIGURE unit_stride_per_kcycle (\d+)", text)
    return trace, workload[0], period, int(figure.group(1)) if figure else None


def read_trace(trace, bank):
    rows = []
    for line in trace.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"bank_activity: unparsed trace line: {line[:80]}")
        rows.append(fields)
    requests = [int(row[4], 16) for row in rows]
    active = [index for index, value in enumerate(requests) if value >> bank & 1]
    if not active:
        sys.exit(f"bank_activity: bank {bank} got no request in the workload run")
    return rows, active[0], active[-1]


# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

def cell_models(out, netlist):
    libraries = out / "liberty"
    libraries.mkdir(exist_ok=True)
    plain = []
    for pattern in LIBERTY:
        for vt in THRESHOLDS:
            source = LIBRARY / pattern.format(vt=vt)
            target = libraries / source.name.removesuffix(".gz")
            if not target.exists():
                if source.suffix == ".gz":
                    target.write_bytes(subprocess.run(["zcat", str(source)], check=True,
                                                      capture_output=True).stdout)
                else:
                    shutil.copy(source, target)
            plain.append(target)

    models = out / "cells.v"
    if newer(models, plain):
        script = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}" for path in plain]
        script.append(f"write_verilog -noattr {models}")
        (out / "cells.ys").write_text("\n".join(script) + "\n")
        run(["yosys", "-q", "-s", str(out / "cells.ys")], out / "cells.log")

    # Cells that Liberty gives no function: clock gates take the zero-delay
    # model of the testbench, and cells without signal pins an empty module.
    known = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    used = set(re.findall(r"^ (\S+_ASAP7_75t_\S+) ", netlist.read_text(), re.M))
    gate = (ROOT / "tb/cells/ICGx1_ASAP7_75t_R.v").read_text()
    extra = []
    for cell in sorted(used - known):
        if cell.startswith("ICG"):
            extra.append(gate.replace("module ICGx1_ASAP7_75t_R", f"module {cell}"))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell}; endmodule\n")
        else:
            sys.exit(f"bank_activity: no simulation model for {cell}")
    (out / "extra_cells.v").write_text("\n".join(extra))
    return plain


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="bank database")
    parser.add_argument("--sdc", required=True, help="its constraints")
    parser.add_argument("--spef", help="its parasitics, else placement estimates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bank", type=int, default=0)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Workload run and its window of sustained traffic
    trace, workload, period, figure = trace_workload(out, args.bank, args.threads)
    rows, first, last = read_trace(trace, args.bank)
    cycles = last - first + 1

    with open(out / "stimulus.hex", "w") as stimulus, open(out / "expected.hex", "w") as expected:
        for row in rows[:last + 1]:
            stimulus.write(row[0] + "\n")
            expected.write(row[1] + "\n")

    # Toggles per bit and cycle on the top's functional inputs (643 bits) and
    # on the bank's response outputs (67 bits), for the top's estimate
    top_rate = sum(int(row[5]) for row in rows[first:last + 1]) / (643 * cycles)
    responses = [int(row[1], 16) >> 9 for row in rows[first - 1:last + 1]]
    bank_rate = sum(bin(after ^ before).count("1")
                    for before, after in zip(responses, responses[1:])) / (67 * cycles)

    # Macro access rates of every bank in the window
    with open(out / "rates.txt", "w") as rates:
        rates.write(f"window {first} {last} {cycles} {period}\n")
        rates.write(f"activity top_inputs {top_rate:.4f}\n")
        rates.write(f"activity bank_outputs {bank_rate:.4f}\n")
        for bank in range(8):
            for macro in range(4):
                bit = 4 * bank + macro
                enabled = sum(int(row[2], 16) >> bit & 1 for row in rows[first:last + 1])
                written = sum(int(row[2], 16) >> bit & int(row[3], 16) >> bit & 1
                              for row in rows[first:last + 1])
                rates.write(f"macro {bank} {macro} {enabled / cycles:.4f} {written / cycles:.4f}\n")

    # Netlist of the database, as placed, and its simulation models
    database = out / "bank.odb"
    shutil.copy(args.odb, database)
    netlist = out / "bank.v"
    (out / "netlist.tcl").write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(out / "netlist.tcl")],
        out / "netlist.log")
    liberty = cell_models(out, netlist)

    # Netlist replay of the bank's ports in the window
    replay = out / "replay.vvp"
    run(["iverilog", "-g2012", "-o", str(replay), "-s", "ir_bank_replay",
         f"-Pir_bank_replay.CYCLES={last + 1}", f"-Pir_bank_replay.PERIOD={period}",
         str(ROOT / "scripts/ir/bank_replay.v"), str(netlist), str(out / "cells.v"),
         str(out / "extra_cells.v"), str(ROOT / "tb/fakeram_256x64.v")],
        out / "replay_build.log")
    vcd = out / "bank.vcd"
    run(["vvp", "-n", str(replay), f"+stimulus={out / 'stimulus.hex'}",
         f"+expected={out / 'expected.hex'}", f"+vcd={vcd}", f"+first={first}", f"+last={last}"],
        out / "replay.log", timeout=1800)
    result = re.search(r"REPLAY cycles \d+ to \d+, compared (\d+), mismatches (\d+)",
                       (out / "replay.log").read_text())
    if not result or int(result.group(1)) != cycles:
        sys.exit(f"bank_activity: the replay did not finish (see {out / 'replay.log'})")
    if int(result.group(2)):
        sys.exit(f"bank_activity: the netlist left the RTL in {result.group(2)} cycles"
                 f" (see {out / 'replay.log'})")

    # Power of each instance from the replay's activity
    environment = dict(os.environ,
                       IR_ODB=str(database), IR_SDC=str(Path(args.sdc).resolve()),
                       IR_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
                       IR_LIBERTY=" ".join(str(path) for path in liberty),
                       IR_MACRO_LIBERTY=str(LIBRARY / "fakeram_256x64.lib"),
                       IR_VCD=str(vcd), IR_SCOPE="ir_bank_replay/dut",
                       IR_TABLE=str(out / "instances.tsv"),
                       PLATFORM_DIR=str(PLATFORM))
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/ir/bank_power.tcl")],
        out / "power.log", env=environment)

    summary = [
        f"workload   {workload} (unit_stride_per_kcycle {figure})",
        f"bank       {args.bank}",
        f"database   {args.odb}",
        f"window     cycles {first} to {last} ({cycles} cycles of {period} ns)",
        f"replay     {result.group(1)} cycles compared with the RTL, no mismatch",
    ]
    summary += [line for line in (out / "power.log").read_text().splitlines() if line.startswith("POWER")]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
