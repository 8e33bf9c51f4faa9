#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cells of either level by unit
# ============================================================================

"""Count a level's cells by unit, from Yosys's hierarchy statistics or from
an OpenROAD database.

    cell_count.py --stat synth_stat.txt
    openroad -python -exit scripts/cell_count.py --odb 3_place.odb
"""

import argparse
import re
import sys

UNITS = [
    ("u_request", "request"),
    ("u_store_queue", "store queue"),
    ("u_drain", "drain"),
    ("u_return", "return"),
    ("g_macro", "macro"),
    ("u_bist_ctrl", "BIST control"),
    ("u_bist", "BIST"),
    ("u_cmd_input", "command and lane input"),
    ("u_addr_gen", "address generation"),
    ("u_arbiter", "conflict arbiter"),
    ("u_broadcast", "broadcast"),
    ("u_completion", "completion"),
    ("u_apb", "APB"),
    ("u_reset", "resets"),
]


def unit_of(path):
    for prefix, unit in UNITS:
        if path.startswith(prefix):
            return unit
    return None


def from_stat(path):
    """Counts including submodules of each child of the top module."""
    with open(path) as stat:
        text = stat.read()
    if "=== design hierarchy ===" not in text:
        sys.exit(f"cell_count: {path} has no design hierarchy section")
    section = text.split("=== design hierarchy ===", 1)[1]
    counts = {}
    total = None
    for line in section.splitlines():
        match = re.match(r"^\s*(\d+)\s+(\S+)( +)(\S+)$", line)
        if not match:
            if total is not None and line.strip() == "" and counts:
                break
            continue
        cells, _, gap, name = match.groups()
        if total is None:
            total = int(cells)
            continue
        if len(gap) > 1 or "$" not in name:
            continue
        instance = name.split("$", 1)[1].split(".", 1)[1]
        unit = unit_of(instance)
        if unit is None:
            sys.exit(f"cell_count: instance {instance} belongs to no unit")
        counts[unit] = counts.get(unit, 0) + int(cells)
    if total is None:
        sys.exit(f"cell_count: no totals found in {path}")
    counts["level top"] = total - sum(counts.values())
    return total, counts


def from_odb(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = {}
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.getType() == "CORE_WELLTAP":
            unit = "taps"
        elif "/" in name:
            unit = unit_of(name) or "level top"
        else:
            unit = "flow buffers and ties"
        counts[unit] = counts.get(unit, 0) + 1
        total += 1
    return total, counts


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--stat")
    source.add_argument("--odb")
    args = parser.parse_args()
    total, counts = from_stat(args.stat) if args.stat else from_odb(args.odb)
    order = [unit for _, unit in UNITS] + ["level top", "taps", "flow buffers and ties"]
    for unit in order:
        if unit in counts:
            print(f"{unit:24s} {counts[unit]:7d}")
    print(f"{'total':24s} {total:7d}")


main()
