#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers of a database by class
# ============================================================================

"""Count the hold buffers of a placed or routed database by the path they
delay. A hold buffer is an instance that the resizer's hold repair named
holdN. Each buffer is followed forward through other hold buffers to the
pins it feeds, and back to the pin or port that drives its chain.

    openroad -python -exit scripts/hold_buffers.py --odb BLOCK.odb [--max-percent P]

Classes, in this order of precedence:

    port        the chain is driven by an input port, directly or through
                buffers and inverters (the flow's input buffers)
    scan        a fed pin is a scan input (SI)
    macro       a fed pin is a macro pin
    functional  anything else

The exit status is 1 when the database cannot be read, holds no flip-flop,
or when --max-percent is given and hold buffers exceed that share of the
cells.
"""

import argparse
import os
import re
import sys

import odb

HOLD_NAME = re.compile(r"^(.*/)?hold\d+$")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"FAIL  hold_buffers: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--max-percent", type=float)
parser.add_argument("--by-unit", action="store_true", help="also count each class by the unit of the pins it feeds")
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} is missing")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.odb) is None or database.getChip() is None:
    fail(f"{arguments.odb} cannot be read")
block = database.getChip().getBlock()


def is_hold(inst):
    return HOLD_NAME.match(inst.getName()) is not None


def is_repeater(inst):
    master = inst.getMaster()
    return not master.isBlock() and REPEATER_MASTER.match(master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


# Pins fed by a hold buffer, through any hold buffers after it
def fed_pins(inst, seen):
    pins = []
    net = output_net(inst)
    if net is None:
        return pins
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        load = iterm.getInst()
        if is_hold(load):
            if load.getName() not in seen:
                seen.add(load.getName())
                pins.extend(fed_pins(load, seen))
        else:
            pins.append(iterm)
    return pins


# Driver of a chain of hold buffers: "port" or "pin". The walk goes back
# through other buffers and inverters, since the flow buffers every input
# port and a chain often starts behind that buffer.
def chain_driver(inst):
    seen = set()
    while True:
        net = input_net(inst)
        if net is None:
            return "none"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return "port"
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return "none"
        if not (is_hold(driver) or is_repeater(driver)) or driver.getName() in seen:
            return "pin"
        seen.add(driver.getName())
        inst = driver


counts = {"port": 0, "scan": 0, "macro": 0, "functional": 0}
units = {}
cells = flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cells += 1
    if master.getName().startswith("SDF"):
        flops += 1
    if not is_hold(inst):
        continue
    pins = fed_pins(inst, set())
    if chain_driver(inst) == "port":
        kind = "port"
    elif any(pin.getMTerm().getName() == "SI" for pin in pins):
        kind = "scan"
    elif any(pin.getInst().getMaster().isBlock() for pin in pins):
        kind = "macro"
    else:
        kind = "functional"
    counts[kind] += 1
    unit = pins[0].getInst().getName().split("/")[0] if pins else "none"
    units[(kind, unit)] = units.get((kind, unit), 0) + 1

if flops == 0:
    fail(f"{arguments.odb} holds no scan flip-flop")

total = sum(counts.values())
share = 100.0 * total / cells
print(f"database      {arguments.odb}")
print(f"cells         {cells} (taps and fill left out), {flops} scan flip-flops")
print(f"{'class':12s} {'buffers':>8s} {'share':>7s}")
for name, count in counts.items():
    print(f"{name:12s} {count:8d} {100.0 * count / cells:6.2f}%")
print(f"{'all':12s} {total:8d} {share:6.2f}%")
if arguments.by_unit:
    print(f"{'class':12s} {'unit':32s} {'buffers':>8s}")
    for (kind, unit), count in sorted(units.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"{kind:12s} {unit:32s} {count:8d}")
if arguments.max_percent is not None:
    passed = share <= arguments.max_percent
    print(f"{'PASS' if passed else 'FAIL'}  hold buffers {share:.2f}% of cells (limit {arguments.max_percent}%)")
    sys.exit(0 if passed else 1)
