#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed bank against its floorplan and scan targets
# ============================================================================

"""Hold a placed bank database and the flow's settings to the floorplan and
scan targets. Every miss is printed, and any miss gives exit status 1.

    openroad -python -exit scripts/check_floorplan.py --odb 3_place.odb \\
        --config flow/vlsu_bank/config.mk
"""

import argparse
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The routed partition is at 54%. The tree, hold buffers and repair add
# about 9% to the placed cell area, so the placed partition stands between
# 50% and 54%.
UTILIZATION_LOW = 50.0
UTILIZATION_HIGH = 54.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.02
MACRO_MASTER = "fakeram_256x64"
MACRO_ORIENTS = ["MY", "R0", "MY", "R0"]
HALO_UM = 1.08
MIN_CHANNEL_UM = 16.0
PIN_LAYER = "M5"
SUPPLY_PIN_LAYER = "M6"
TOP_LAYER = "M6"
CHAIN_LIMIT = 1000
SETTINGS = {
    "CORE_AREA": "2.16 2.16 114.048 95.58",
    "DIE_AREA": "0 0 116.208 97.74",
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M6",
    "MACRO_ROWS_HALO_X": "1.08",
    "MACRO_ROWS_HALO_Y": "1.08",
}

misses = []


def check(condition, text):
    print(("pass  " if condition else "MISS  ") + text)
    if not condition:
        misses.append(text)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------


def check_settings(path):
    with open(path) as config:
        text = config.read()
    for name, value in SETTINGS.items():
        match = re.search(rf"^export\s+{name}\s*\??=\s*(\S.*?)\s*$", text, re.M)
        found = " ".join(match.group(1).split()) if match else None
        check(found == value, f"setting {name} is {found}, expected {value}")


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    aspect = width / height
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, "
          f"expected {ASPECT} +- {ASPECT_TOLERANCE}")

    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core_area = width * height
    utilization = 100.0 * used / core_area
    check(UTILIZATION_LOW <= utilization <= UTILIZATION_HIGH,
          f"utilization {utilization:.1f}% (cells, taps and macros over the core), "
          f"expected {UTILIZATION_LOW:.0f} to {UTILIZATION_HIGH:.0f}% before the tree")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------


def check_macros(block):
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO_MASTER:
            continue
        match = re.search(r"g_macro\\?\[(\d)\\?\]", inst.getName())
        check(match is not None, f"macro {inst.getName()} is one of g_macro[0..3]")
        if match:
            macros[int(match.group(1))] = inst
    check(sorted(macros) == [0, 1, 2, 3], f"four macros, found {sorted(macros)}")
    if sorted(macros) != [0, 1, 2, 3]:
        return

    boxes = {}
    for index, inst in macros.items():
        box = inst.getBBox()
        boxes[index] = box
        name = f"g_macro[{index}]"
        check(inst.getOrient() == MACRO_ORIENTS[index],
              f"{name} orientation {inst.getOrient()}, expected {MACRO_ORIENTS[index]}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{name} is fixed ({inst.getPlacementStatus()})")
        check(box.yMin() == core.yMin(), f"{name} stands on the core's south edge")
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMax() <= core.yMax())
        check(inside, f"{name} lies inside the core")

    check(boxes[0].xMin() == core.xMin(), "g_macro[0] is flush with the core's west side")
    check(boxes[3].xMax() == core.xMax(), "g_macro[3] is flush with the core's east side")
    check(boxes[1].xMax() == boxes[2].xMin(), "the two pairs stand back to back")

    # The pins are on the master's west side, so an MY macro shows them east.
    for west, east in ((0, 1), (2, 3)):
        channel = microns(block, boxes[east].xMin() - boxes[west].xMax())
        faces = (macros[west].getOrient() == "MY" and macros[east].getOrient() == "R0")
        check(faces and channel >= MIN_CHANNEL_UM,
              f"g_macro[{west}] and g_macro[{east}] face their pins into a "
              f"{channel:.2f} um channel (at least {MIN_CHANNEL_UM})")

    # Keep-out: no standard cell within the halo of a macro.
    halo = int(round(HALO_UM * block.getDbUnitsPerMicron()))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for index, box in boxes.items():
            if (cell.xMin() < box.xMax() + halo and cell.xMax() > box.xMin() - halo
                    and cell.yMin() < box.yMax() + halo and cell.yMax() > box.yMin() - halo):
                intruders.append(f"{inst.getName()} at g_macro[{index}]")
    check(not intruders, f"no cell within {HALO_UM} um of a macro"
          + (f", {len(intruders)} found, first {intruders[0]}" if intruders else ""))


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------


def check_pins(block):
    die = block.getDieArea()
    off_edge = []
    wrong_layer = []
    clock_x = None
    supply_layers = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if net.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                if box.yMax() != die.yMax():
                    off_edge.append(bterm.getName())
                if layer != PIN_LAYER:
                    wrong_layer.append(f"{bterm.getName()} on {layer}")
                if bterm.getName() == "clk":
                    clock_x = (box.xMin() + box.xMax()) / 2
    check(not off_edge, "every signal pin on the north (spine) edge"
          + (f", {len(off_edge)} elsewhere, first {off_edge[0]}" if off_edge else ""))
    check(not wrong_layer, f"every signal pin on {PIN_LAYER}"
          + (f", first {wrong_layer[0]}" if wrong_layer else ""))
    middle = (die.xMin() + die.xMax()) / 2
    check(clock_x is not None and abs(clock_x - middle) <= block.getDbUnitsPerMicron(),
          "the clock pin is within 1 um of the middle of the north edge")
    check(supply_layers == {SUPPLY_PIN_LAYER},
          f"supply pins on {SUPPLY_PIN_LAYER}, found {sorted(supply_layers)}")

    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            shape = odb.dbShape()
            while shapes.next(shape):
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high.append(net.getName())
    check(not high, f"no supply or signal shape above {TOP_LAYER}"
          + (f", first on {high[0]}" if high else ""))


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------


def source_of(net, depth=0):
    """The port name or the instance pin that drives the net, through
    buffers and inverter pairs that the flow inserted."""
    if net is None or depth > 20:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if re.match(r"^BUF", inst.getMaster().getName()):
                return source_of(inst.findITerm("A").getNet(), depth + 1)
            return (inst.getName(), iterm.getMTerm().getName())
    return None


def check_scan(block):
    plain = []
    scan = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"^(DFF|DHL|DLL|ASYNC)", name):
            plain.append(inst.getName())
        elif name.startswith("SDF"):
            scan.append(inst)
    check(not plain and scan, f"{len(scan)} scan flip-flops and no other register"
          + (f", {len(plain)} plain, first {plain[0]}" if plain else ""))

    enable_sources = {}
    for inst in scan:
        source = source_of(inst.findITerm("SE").getNet())
        enable_sources[source] = enable_sources.get(source, 0) + 1
    check(list(enable_sources) == ["scan_en"],
          f"every SE pin is driven from the scan_en port, found {enable_sources}")

    # An unstitched flop reads its own QN. Once any is stitched, every chain
    # must run from a scan_in port to a scan_out port.
    floating = []
    unstitched = 0
    for inst in scan:
        source = source_of(inst.findITerm("SI").getNet())
        if source is None:
            floating.append(inst.getName())
        elif source == (inst.getName(), "QN"):
            unstitched += 1
    check(not floating, "no SI pin is left open"
          + (f", {len(floating)} open, first {floating[0]}" if floating else ""))
    if unstitched == len(scan):
        print("note  chains not stitched yet: every SI reads its own QN")
        return
    check_chains(block, scan)


def check_chains(block, scan):
    by_si_net = {}
    for inst in scan:
        by_si_net.setdefault(inst.findITerm("SI").getNet().getName(), []).append(inst)
    for bterm in block.getBTerms():
        if not re.match(r"scan_in\[\d+\]", bterm.getName()):
            continue
        length = 0
        net = bterm.getNet()
        seen = set()
        while net is not None and length <= CHAIN_LIMIT:
            flops = by_si_net.get(net.getName(), [])
            if len(flops) != 1 or flops[0].getName() in seen:
                break
            seen.add(flops[0].getName())
            length += 1
            net = flops[0].findITerm("QN").getNet()
        ends = [b.getName() for b in net.getBTerms()] if net is not None else []
        check(length <= CHAIN_LIMIT and any(name.startswith("scan_out") for name in ends),
              f"chain from {bterm.getName()}: {length} flip-flops, ends at {ends}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        sys.exit(f"check_floorplan: cannot read {args.odb}")
    block = database.getChip().getBlock()

    check_settings(args.config)
    check_outline(block)
    check_macros(block)
    check_pins(block)
    check_scan(block)

    print(f"check_floorplan: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
