#!/usr/bin/env python3
# ============================================================================
# check_gds.py : read-back check of the top GDS
# ============================================================================

"""Read the top GDS back and hold it to the placements of the top database.
Every figure is printed, and a miss or a check that cannot run gives exit
status 1.

    $PYTHON_EXE scripts/check_gds.py --gds vlsu.gds --places PLACES.json

PLACES.json is written from the top database by scripts/partition_places.py.
"""

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {detail}")


def note(text):
    print(f"      {text}")


def crash(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"FAIL  {'run':22s} {kind.__name__}: {value}")
    print(f"check_gds: {sum(results)} passed, {len(results) - sum(results) + 1} failed")
    sys.exit(1)


sys.excepthook = crash


def finish():
    failed = len(results) - sum(results)
    print(f"check_gds: {sum(results)} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--places", required=True)
parser.add_argument("--top", default="vlsu")
parser.add_argument("--partition", default="vlsu_bank")
parser.add_argument("--instance", default="g_bank[{index}].u_bank")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--macro", default="fakeram_256x64")
parser.add_argument("--macros", type=int, default=4, help="macros in each partition")
parser.add_argument("--layer-properties", default=os.path.join(platform, "asap7.lyp"))
parser.add_argument("--technology", default=os.path.join(platform, "asap7.lyt"))
arguments = parser.parse_args()

for path in (arguments.gds, arguments.places, arguments.layer_properties, arguments.technology):
    if not os.path.isfile(path):
        check("input", False, f"{path} is missing")
        finish()

try:
    import klayout.db as db
except ImportError as error:
    check("input", False, f"no klayout module in {sys.executable}: {error}")
    finish()

# ----------------------------------------------------------------------------
# Platform layers
# ----------------------------------------------------------------------------

# The layer properties list every layer of the kit's cells and of the flow's
# GDS writer. The technology's LEF/DEF map names the routing layers.
try:
    sources = [node.text for node in ElementTree.parse(arguments.layer_properties).iter("source")]
except ElementTree.ParseError as error:
    check("input", False, f"{arguments.layer_properties}: {error}")
    finish()
platform_layers = set()
for source in sources:
    match = re.match(r"(\d+)/(\d+)", source or "")
    if match:
        platform_layers.add((int(match.group(1)), int(match.group(2))))

with open(arguments.technology) as technology:
    layer_map = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", technology.read())
layer_names = {name: (int(layer), int(datatype)) for name, layer, datatype in layer_map}
platform_layers.update(layer_names.values())

# Every metal of the stack and the via below each one. V9 would reach a pad
# layer above M9, which this block does not draw.
stack = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(0, 9)]
unnamed = [name for name in stack if name not in layer_names]
if not platform_layers or unnamed:
    check("platform layer map", False,
          f"{len(platform_layers)} layers read, no number for {' '.join(unnamed) or '-'}")
    finish()
note(f"platform layers      {len(platform_layers)} from {arguments.layer_properties} "
     f"and {arguments.technology}")

# ----------------------------------------------------------------------------
# Layout and placements
# ----------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    check("input", False, f"{arguments.gds} cannot be read: {error}")
    finish()
try:
    with open(arguments.places) as places_file:
        places = json.load(places_file)
    instances = places["instances"]
    scale = 1.0 / places["dbu_per_micron"] / layout.dbu
except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
    check("input", False, f"{arguments.places} cannot be read: {error}")
    finish()
if abs(scale - round(scale)) > 1e-9:
    check("input", False, f"database unit {places['dbu_per_micron']} per um is no multiple of the GDS unit {layout.dbu} um")
    finish()
scale = int(round(scale))
note(f"layout               {arguments.gds}, {layout.cells()} cells, unit {layout.dbu} um")
note(f"placements           {places['design']} in {places['database']}")

# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
check("top cell", tops == [arguments.top], f"{' '.join(tops) or 'none'} (expected {arguments.top} alone)")
top = layout.cell(arguments.top)
if top is None:
    finish()
box = top.dbbox()
die = [value / places["dbu_per_micron"] for value in places["die"]]
note(f"top extent           ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
     f"die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um")

# Occurrences of each cell under the top, arrays counted by their members
occurrences = {top.cell_index(): 1}
for index in top.called_cells():
    occurrences.setdefault(index, 0)
for index in layout.each_cell_top_down():
    if index not in occurrences:
        continue
    for inst in layout.cell(index).each_inst():
        members = inst.size()
        child = inst.cell_index
        occurrences[child] = occurrences.get(child, 0) + occurrences[index] * members

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

partition = layout.cell(arguments.partition)
if partition is None:
    check("partition cell", False, f"no cell {arguments.partition}")
    finish()
own_shapes = {}
for layer_index in layout.layer_indexes():
    count = partition.shapes(layer_index).size()
    if count:
        info = layout.get_info(layer_index)
        own_shapes[(info.layer, info.datatype)] = count
children = sum(1 for _ in partition.each_inst())
ghost = partition.is_ghost_cell()
check("partition cell", not ghost and bool(own_shapes),
      f"{arguments.partition}: {sum(own_shapes.values())} own shapes on {len(own_shapes)} layers, "
      f"{children} cell placements{', ghost reference' if ghost else ''}")
partition_box = partition.dbbox()
note(f"partition extent     ({partition_box.left:.3f}, {partition_box.bottom:.3f}) to "
     f"({partition_box.right:.3f}, {partition_box.top:.3f}) um")

# ----------------------------------------------------------------------------
# Partition placements
# ----------------------------------------------------------------------------

placed = [inst for inst in top.each_inst() if inst.cell_index == partition.cell_index()]
total = occurrences.get(partition.cell_index(), 0)
check("partition instances", total == arguments.count and len(placed) == arguments.count,
      f"{total} under {arguments.top}, {len(placed)} of them in {arguments.top} itself "
      f"(expected {arguments.count})")

expected_names = [arguments.instance.format(index=index) for index in range(arguments.count)]
database_names = [instance["name"].replace("\\", "") for instance in instances]
check("database instances", sorted(database_names) == sorted(expected_names),
      f"{len(database_names)} of {places['master']} in the database: {' '.join(sorted(database_names))}")

# Database orientations as klayout rotation and mirror (mirror at x first)
orientations = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
                "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True)}
unmatched = list(placed)
for instance in sorted(instances, key=lambda item: item["name"]):
    name = instance["name"].replace("\\", "")
    if instance["orient"] not in orientations or instance["origin"] != [0, 0]:
        check(f"place {name}", False, f"orientation {instance['orient']} or origin {instance['origin']} not handled")
        continue
    rotation, mirror = orientations[instance["orient"]]
    outline = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, instance["width"] * scale, instance["height"] * scale)
    expected = db.Trans(rotation, mirror, instance["x"] * scale - outline.left,
                        instance["y"] * scale - outline.bottom)
    found = [inst for inst in unmatched if not inst.is_complex() and inst.trans == expected]
    if found:
        unmatched.remove(found[0])
    place = f"{instance['orient']:4s} at ({instance['x'] / places['dbu_per_micron']:.3f}, " \
            f"{instance['y'] / places['dbu_per_micron']:.3f}) um, GDS {expected}"
    check(f"place {name}", bool(found), place + ("" if found else " not found"))
for inst in unmatched:
    check("place in GDS", False, f"{arguments.partition} at {inst.cplx_trans} has no place in the database")

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

macro = layout.cell(arguments.macro)
if macro is None:
    check("macros", False, f"no cell {arguments.macro}")
else:
    inside = sum(1 for inst in partition.each_inst() if inst.cell_index == macro.cell_index())
    total = occurrences.get(macro.cell_index(), 0)
    expected = arguments.macros * arguments.count
    check("macros", inside == arguments.macros and total == expected,
          f"{inside} {arguments.macro} in {arguments.partition}, {total} under {arguments.top} "
          f"(expected {arguments.macros} and {expected})")
    macro_shapes = sum(macro.shapes(layer_index).size() for layer_index in layout.layer_indexes())
    note(f"macro layout         {macro_shapes} shapes{', empty reference' if macro.is_ghost_cell() else ''}; "
         f"the platform has no layout of its own for the macro")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

hierarchical = {}
flat = {}
for index, count in occurrences.items():
    cell = layout.cell(index)
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index).size()
        if shapes:
            info = layout.get_info(layer_index)
            key = (info.layer, info.datatype)
            hierarchical[key] = hierarchical.get(key, 0) + shapes
            flat[key] = flat.get(key, 0) + shapes * count

foreign = sorted(key for key in hierarchical if key not in platform_layers)
check("platform layers", not foreign,
      f"{len(hierarchical)} layers carry shapes, "
      f"{len(foreign)} outside the platform's map{': ' if foreign else ''}"
      f"{' '.join(f'{layer}/{datatype}' for layer, datatype in foreign)}")

print(f"      {'layer':6s} {'GDS':>7s} {'shapes':>10s} {'flat':>12s}")
for name in stack:
    key = layer_names[name]
    print(f"      {name:6s} {key[0]:>4d}/{key[1]:<2d} {hierarchical.get(key, 0):>10d} {flat.get(key, 0):>12d}")
empty = [name for name in stack if not flat.get(layer_names[name])]
check("stack layers", not empty,
      f"{len(stack) - len(empty)} of {len(stack)} of M1 to M9 and V0 to V8 carry shapes"
      f"{'; empty: ' + ' '.join(empty) if empty else ''}")

finish()
