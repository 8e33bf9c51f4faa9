#!/usr/bin/env python3
# ============================================================================
# liberty_area.py : outline area into a block's Liberty view
# ============================================================================

"""Set the cell area of a block's Liberty view to its outline, the SIZE of
its abstract. The timing model of OpenSTA writes the sum of the placed
cells' areas, which integration would read as the block's footprint. The
file is rewritten in place and the area line before and after is printed.
Exit status 1 unless the abstract holds exactly one macro with one size,
and the view exactly one cell of that name with exactly one area line.

    scripts/liberty_area.py --lef vlsu.lef vlsu_ss.lib [vlsu_tt.lib ...]
"""

import argparse
import os
import re
import sys
from decimal import Decimal

AREA = re.compile(r"^(\s*area\s*:\s*)([-+0-9.eE]+)(\s*;?\s*)$")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')


def fail(text):
    print(f"FAIL  liberty_area: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

# Outline from the abstract
if not os.path.isfile(arguments.lef):
    fail(f"{arguments.lef} is missing")
with open(arguments.lef) as lef:
    text = lef.read()
macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
sizes = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
if len(macros) != 1 or len(sizes) != 1:
    fail(f"{arguments.lef} holds {len(macros)} macros and {len(sizes)} sizes, expected one of each")
design = macros[0]
width, height = (Decimal(value) for value in sizes[0])
outline = width * height
print(f"{arguments.lef}: {design} {width} x {height} um = {outline} um2")

# Area line of each view
for path in arguments.liberty:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as liberty:
        lines = liberty.readlines()
    cells = [CELL.match(line).group(1) for line in lines if CELL.match(line)]
    areas = [number for number, line in enumerate(lines) if AREA.match(line)]
    if cells != [design] or len(areas) != 1:
        fail(f"{path} has cells {cells or 'none'} and {len(areas)} area lines, "
             f"expected the cell {design} with exactly one")
    number = areas[0]
    before = lines[number].strip()
    head, value, tail = AREA.match(lines[number]).groups()
    lines[number] = f"{head}{outline}{tail}"
    if not tail.endswith("\n"):
        lines[number] += "\n"
    with open(path, "w") as liberty:
        liberty.writelines(lines)
    print(f"{path}:{number + 1}: '{before}' -> '{lines[number].strip()}'"
          f"{' (unchanged)' if Decimal(value) == outline else ''}")
