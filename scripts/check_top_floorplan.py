# ============================================================================
# check_top_floorplan.py : placed top held to its floorplan
# ============================================================================

# openroad -python -exit scripts/check_top_floorplan.py --odb PLACED.odb --config flow/vlsu/config.mk

import argparse
import fnmatch
import os
import re
import sys

import odb

ASPECT = 2.2
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 12.0
EDGE_PIN_DEPTH = 1.0
TOP_LAYER = "M7"
M7_GAP_MAX = 10.8

NORTH_WEST = ["cmd_*", "cpl_*", "apb_*", "pclk", "presetn"]
WEST = ["lane_*", "load_*"]
SOUTH_WEST = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
SOUTH_EAST = ["clk", "rst_n"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

for path in (arguments.odb, arguments.config):
    if not os.path.isfile(path):
        print(f"FAIL  inputs                       {path} is missing")
        print("0 passed, 1 failed")
        sys.exit(1)

config = settings(arguments.config)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


die = block.getDieArea()
die_w = um(die.dx())
die_h = um(die.dy())

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

aspect = die_w / die_h
check("outline aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
      f"{die_w:.3f} x {die_h:.3f} um, {aspect:.4f}:1 against {ASPECT}:1 within {ASPECT_TOLERANCE:.0%}")

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "vlsu_bank":
        index = int(re.search(r"(\d+)", inst.getName()).group(1))
        banks[index] = inst
check("eight partitions", sorted(banks) == list(range(8)), f"found {sorted(banks)}")
if sorted(banks) != list(range(8)):
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(1)

boxes = {index: inst.getBBox() for index, inst in banks.items()}
south = [boxes[index] for index in range(4)]
north = [boxes[index] for index in range(4, 8)]

rows_level = (len({box.yMin() for box in south}) == 1 and len({box.yMin() for box in north}) == 1
              and north[0].yMin() > south[0].yMax())
check("two rows of four", rows_level, "banks 0-3 south, 4-7 north, each row level")

columns_ok = all(south[k].xMin() == north[k].xMin() for k in range(4)) and \
    all(south[k].xMax() < south[k + 1].xMin() for k in range(3))
check("columns west to east", columns_ok, "bank k and k+4 share a column, west to east in index order")

orients = {index: str(inst.getOrient()) for index, inst in banks.items()}
orient_ok = all(orients[k] == "R0" for k in range(4)) and all(orients[k] == "MX" for k in range(4, 8))
check("orientation", orient_ok, "south R0, north MX: " + " ".join(f"{k}:{orients[k]}" for k in range(8)))

facing = []
for index, inst in banks.items():
    box = boxes[index]
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if index < 4 and um(box.yMax() - pin.yMin()) > EDGE_PIN_DEPTH:
            facing.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if index >= 4 and um(pin.yMax() - box.yMin()) > EDGE_PIN_DEPTH:
            facing.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("pins face the spine", not facing,
      f"{len(facing)} signal pins away from the spine edge" + (f", first {facing[0]}" if facing else ""))

spine = um(north[0].yMin() - south[0].yMax())
spine_set = float(config.get("SPINE_HEIGHT", "nan"))
check("spine height", abs(spine - spine_set) < 0.01, f"{spine:.3f} um, set {spine_set:.3f} um")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The west block ends where its rows stop beside the partitions.
row_ends = []
for row in block.getRows():
    box = row.getBBox()
    if box.yMax() > south[0].yMin() and box.yMin() < south[0].yMax() and box.xMax() <= south[0].xMin():
        row_ends.append(box.xMax())
west_block_end = max(row_ends) if row_ends else die.xMin()

channels = {
    "south edge": um(south[0].yMin() - die.yMin()),
    "north edge": um(die.yMax() - north[0].yMax()),
    "east edge": um(die.xMax() - south[3].xMax()),
    "west block": um(south[0].xMin() - west_block_end),
}
for k in range(3):
    channels[f"between {k} and {k + 1}"] = um(south[k + 1].xMin() - south[k].xMax())
widest = max(channels.values())
check("plain channels", all(0 <= width <= CHANNEL_MAX for width in channels.values()),
      ", ".join(f"{name} {width:.2f}" for name, width in channels.items()) + f" um; limit {CHANNEL_MAX} um")
check("west block rows", bool(row_ends), f"west block {um(west_block_end - die.xMin()):.2f} um wide")

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

west_limit = south[0].xMin()
east_limit = south[3].xMax()
misplaced = []
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = bterm.getBPins()
    shapes = [box for pin in pins for box in pin.getBoxes()]
    if not shapes:
        unplaced.append(name)
        continue
    box = shapes[0]
    if matches(name, NORTH_WEST):
        good = box.yMax() == die.yMax() and box.xMax() <= west_limit
    elif matches(name, WEST):
        good = box.xMin() == die.xMin()
    elif matches(name, SOUTH_WEST):
        good = box.yMin() == die.yMin() and box.xMax() <= west_limit
    elif matches(name, SOUTH_EAST):
        good = box.yMin() == die.yMin() and box.xMin() >= east_limit
    else:
        good = False
    if not good:
        misplaced.append(name)
check("ports placed", not unplaced, f"{len(unplaced)} without a pin" + (f", first {unplaced[0]}" if unplaced else ""))
check("ports on their edges", not misplaced,
      f"{len(misplaced)} off their edge" + (f", first {misplaced[0]}" if misplaced else ""))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

top_setting = config.get("MAX_ROUTING_LAYER", "")
check("routing layer setting", top_setting == TOP_LAYER, f"MAX_ROUTING_LAYER = {top_setting or 'unset'}, top {TOP_LAYER}")

high_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if layer_number(box.getTechLayer().getName()) > layer_number(TOP_LAYER):
                high_pins.append(bterm.getName())
high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        high_wires.append(net.getName())
check("signals up to M7", not high_pins and not high_wires,
      f"{len(high_pins)} pins above {TOP_LAYER}, {len(high_wires)} signal nets with special wires")

# ----------------------------------------------------------------------------
# Supply straps and bumps
# ----------------------------------------------------------------------------

straps = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    straps[name] = {"M7": [], "M8": [], "M9": []}
    if net is None:
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in straps[name]:
                straps[name][layer].append(box)

pitch = float(config.get("BUMP_PITCH", "nan"))
offset = float(config.get("BUMP_OFFSET", "nan"))
pad = float(config.get("BUMP_PAD", "nan"))
bump_columns = []
x = offset
while x < die_w:
    bump_columns.append(x)
    x += pitch
bump_rows = []
y = offset
while y < die_h:
    bump_rows.append(y)
    y += pitch


def under(boxes_on_layer, centre, vertical):
    for box in boxes_on_layer:
        low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
        full = (box.yMin() <= die.yMin() + dbu and box.yMax() >= die.yMax() - dbu) if vertical else \
            (box.xMin() <= die.xMin() + dbu and box.xMax() >= die.xMax() - dbu)
        if full and um(low) >= centre - pad / 2 and um(high) <= centre + pad / 2:
            return True
    return False


missing = []
for x in bump_columns:
    for name in ("VDD", "VSS"):
        if not under(straps[name]["M9"], x, True):
            missing.append(f"M9 {name} at x={x:g}")
for y in bump_rows:
    for name in ("VDD", "VSS"):
        if not under(straps[name]["M8"], y, False):
            missing.append(f"M8 {name} at y={y:g}")
check("straps under bumps", bool(bump_columns) and not missing,
      f"{len(bump_columns)} columns, {len(bump_rows)} rows, {len(missing)} straps missing"
      + (f", first {missing[0]}" if missing else ""))

wrong_bumps = []
for column, x in enumerate(bump_columns):
    for row, y in enumerate(bump_rows):
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        bterm = block.findBTerm(net)
        found = False
        if bterm is not None:
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() == "M9" and \
                            um(box.xMin()) - pad / 2 <= x <= um(box.xMax()) + pad / 2 and \
                            um(box.yMin()) <= y <= um(box.yMax()):
                        found = True
        if not found:
            wrong_bumps.append(f"{net} at ({x:g}, {y:g})")
check("bump pins", bool(bump_columns) and not wrong_bumps,
      f"{len(bump_columns) * len(bump_rows)} bumps, VDD first, {len(wrong_bumps)} without a pin of their net"
      + (f", first {wrong_bumps[0]}" if wrong_bumps else ""))

cover = []
for name in ("VDD", "VSS"):
    full = sorted(um(box.xMin()) for box in straps[name]["M7"]
                  if box.yMin() <= die.yMin() + dbu and box.yMax() >= die.yMax() - dbu)
    edges = [0.0] + full + [die_w]
    gap = max(b - a for a, b in zip(edges, edges[1:]))
    if gap > M7_GAP_MAX:
        cover.append(f"{name} gap {gap:.2f} um")
check("M7 straps over the die", not cover,
      f"full-height M7 straps of each net at most {M7_GAP_MAX} um apart" + (f"; {cover[0]}" if cover else ""))

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
