#!/usr/bin/env python3
"""Stage times and peak memory of a build, as an RST table.

Reads the time files that the stage recipes write beside their stamps
(STAMPS/STAGE.time: one line "SECONDS s PEAK KB" per flow call of the
stage, from /usr/bin/time) and the own checks' time files that make
signoff's check runner writes (CHECK_DIR/logs/CHECK.time). A stage's time
is the sum of its calls, its peak the largest. A stamp without a time
file, or a line that does not parse, fails the script.

    stage_times.py --stamps build/flow/vlsu/stamps --checks build/checks
"""
import argparse
import datetime
import os
import re
import sys

STAGES = ("synth", "floorplan", "place", "cts", "route", "final", "eco")
STAGE_LINE = re.compile(r"^([\d.]+) s (\d+) KB$")
CHECK_LINE = re.compile(r"^signoff: (\S+) peak memory (\d+) KB, elapsed ([\d.]+) s$")


def stamp_rows(folder):
    rows = []
    for stage in STAGES:
        done = os.path.join(folder, stage + ".done")
        if not os.path.exists(done):
            continue
        path = os.path.join(folder, stage + ".time")
        if not os.path.exists(path):
            raise SystemExit(f"stage_times: {done} has no time file {path}")
        total, peak = 0.0, 0
        lines = [line.strip() for line in open(path) if line.strip()]
        if not lines:
            raise SystemExit(f"stage_times: {path} is empty")
        for line in lines:
            match = STAGE_LINE.match(line)
            if match is None:
                raise SystemExit(f"stage_times: unparsed line in {path}: {line}")
            total += float(match.group(1))
            peak = max(peak, int(match.group(2)))
        rows.append((folder, stage, total, peak, os.path.getmtime(done)))
    if not rows:
        raise SystemExit(f"stage_times: no stage stamps in {folder}")
    return rows


def check_rows(folder):
    rows = []
    logs = os.path.join(folder, "logs")
    if not os.path.isdir(logs):
        raise SystemExit(f"stage_times: no check logs in {logs}")
    for name in sorted(os.listdir(logs)):
        if not name.endswith(".time"):
            continue
        path = os.path.join(logs, name)
        lines = [line.strip() for line in open(path) if line.strip()]
        match = CHECK_LINE.match(lines[-1]) if lines else None
        if match is None:
            raise SystemExit(f"stage_times: no peak memory and time in {path}")
        rows.append((folder, match.group(1), float(match.group(3)), int(match.group(2)),
                     os.path.getmtime(path)))
    if not rows:
        raise SystemExit(f"stage_times: no check time files in {logs}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamps", action="append", default=[])
    parser.add_argument("--checks", action="append", default=[])
    args = parser.parse_args()
    rows = []
    for folder in args.stamps:
        rows += stamp_rows(folder)
    for folder in args.checks:
        rows += check_rows(folder)
    if not rows:
        raise SystemExit("stage_times: nothing to read")
    header = ("Folder", "Stage", "Time (min)", "Peak (GB)", "Ended")
    table = [header] + [
        (folder, stage, f"{secs / 60:.1f}", f"{peak / 1024 / 1024:.1f}",
         datetime.datetime.fromtimestamp(ended).strftime("%m-%d %H:%M"))
        for folder, stage, secs, peak, ended in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
