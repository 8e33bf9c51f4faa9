#!/usr/bin/env python3
# ============================================================================
# check_area.py : partition utilization, top channels and outline
# ============================================================================

"""Measure a bank partition's utilization, and the top's plain channels and
outline with the partitions as the top database places them. Every figure
is printed, and a miss or a figure that cannot be measured gives exit
status 1.

    openroad -python -exit scripts/check_area.py --bank BANK.odb --top TOP.odb
"""

import argparse
import os
import re
import sys

import odb

# Utilization is standard cells and macros over the core, with fill and
# decap cells left out. The 54% target applies to the routed partition with
# its clock tree and hold buffers. The core is sized from a clock-tree trial
# of the measured netlist, so the band is one point either way, or about
# 100 um2 of cells.
UTILIZATION_PCT = 54.0
UTILIZATION_BAND = 1.0
CHANNEL_MAX_UM = 12.0
ASPECT = 2.2
ASPECT_TOLERANCE = 0.01
BANK_MASTER = "vlsu_bank"

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:26s} {detail}")


def finish():
    failed = len(results) - sum(results)
    print(f"check_area: {sum(results)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def read_block(path):
    if not os.path.isfile(path):
        check("input", False, f"{path} is missing")
        finish()
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        check("input", False, f"{path} cannot be read")
        finish()
    return database.getChip().getBlock()


# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------


def check_bank(path):
    block = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = macros = 0.0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_SPACER":
            fill += 1
        else:
            cells += area
    if core_area <= 0 or macros == 0 or cells == 0:
        check("utilization", False, f"{path}: core {core_area:.1f} um2, cells {cells:.1f} um2, "
              f"macros {macros:.1f} um2, nothing to measure")
        return
    utilization = 100.0 * (cells + macros) / core_area
    low = UTILIZATION_PCT - UTILIZATION_BAND
    high = UTILIZATION_PCT + UTILIZATION_BAND
    print(f"bank          {path}")
    print(f"core          {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.1f} um2")
    print(f"cells         {cells:.1f} um2 (taps included, {fill} fill and decap cells left out)")
    print(f"macros        {macros:.1f} um2")
    check("utilization", low <= utilization <= high,
          f"{utilization:.2f}% (target {UTILIZATION_PCT:.0f}%, band {low:.0f} to {high:.0f}%)")


# ----------------------------------------------------------------------------
# Top channels and outline
# ----------------------------------------------------------------------------


def check_top(path):
    block = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    print(f"top           {path}")

    aspect = width / height
    check("outline aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1 (target {ASPECT}:1 within {ASPECT_TOLERANCE:.0%})")

    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == BANK_MASTER:
            match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
            if match and inst.isPlaced():
                banks[int(match.group(1))] = inst.getBBox()
    if sorted(banks) != list(range(8)):
        check("partitions", False, f"placed g_bank[0..7] expected, found {sorted(banks)}")
        return

    # Two rows of four, by height, each row sorted west to east
    by_height = sorted(banks.values(), key=lambda box: box.yMin())
    south = sorted(by_height[:4], key=lambda box: box.xMin())
    north = sorted(by_height[4:], key=lambda box: box.xMin())
    if south[-1].yMax() > north[0].yMin():
        check("partitions", False, "the partitions do not form two rows around a spine")
        return

    channels = {}
    for name, row in (("south", south), ("north", north)):
        for k in range(3):
            channels[f"{name} {k}-{k + 1}"] = (row[k + 1].xMin() - row[k].xMax()) / dbu
        channels[f"{name} east edge"] = (die.xMax() - row[3].xMax()) / dbu
    channels["south edge"] = (min(box.yMin() for box in south) - die.yMin()) / dbu
    channels["north edge"] = (die.yMax() - max(box.yMax() for box in north)) / dbu

    # The west block ends where its rows stop beside each row of partitions.
    # A row that runs under a partition gives a negative channel.
    for name, row in (("south", south), ("north", north)):
        low = min(box.yMin() for box in row)
        high = max(box.yMax() for box in row)
        west = min(box.xMin() for box in row)
        ends = [r.getBBox().xMax() for r in block.getRows()
                if r.getBBox().yMax() > low and r.getBBox().yMin() < high and r.getBBox().xMin() < west]
        if not ends:
            check("west block", False, f"no rows west of the {name} partitions")
            continue
        channels[f"{name} west block"] = (west - max(ends)) / dbu

    spine = (north[0].yMin() - south[0].yMax()) / dbu
    print(f"spine         {spine:.2f} um (not a plain channel)")
    for name, gap in channels.items():
        check(f"channel {name}", 0 <= gap <= CHANNEL_MAX_UM, f"{gap:.2f} um (limit {CHANNEL_MAX_UM:.0f})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--bank", help="partition database")
parser.add_argument("--top", help="top database")
arguments = parser.parse_args()

if not arguments.bank and not arguments.top:
    check("input", False, "give --bank, --top or both")
if arguments.bank:
    check_bank(arguments.bank)
if arguments.top:
    check_top(arguments.top)
finish()
