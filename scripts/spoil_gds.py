#!/usr/bin/env python3
# ============================================================================
# spoil_gds.py : spoiled top GDS for the read-back check's self-test
# ============================================================================

"""Write a copy of the top GDS with one fault, for scripts/check_gds.py to
refuse:

    empty      the partition cell keeps its name and its eight placements
               but loses its shapes and every cell only it used
    unplaced   the eight partition placements are removed from the top
    mirrored   the first mirrored partition is placed unmirrored over the
               same area

    $PYTHON_EXE scripts/spoil_gds.py --fault empty IN.gds OUT.gds
"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=["empty", "unplaced", "mirrored"])
parser.add_argument("--top", default="vlsu")
parser.add_argument("--partition", default="vlsu_bank")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
partition = layout.cell(arguments.partition)
if top is None or partition is None:
    print(f"spoil_gds: {arguments.source} has no {arguments.top} or no {arguments.partition}")
    sys.exit(1)
placed = [inst for inst in top.each_inst() if inst.cell_index == partition.cell_index()]

if arguments.fault == "empty":
    partition.prune_subcells()
    partition.clear()

elif arguments.fault == "unplaced":
    for inst in placed:
        inst.delete()

else:
    mirrored = [inst for inst in placed if inst.trans.is_mirror()]
    if not mirrored:
        print(f"spoil_gds: no mirrored {arguments.partition} in {arguments.source}")
        sys.exit(1)
    inst = min(mirrored, key=lambda item: (item.trans.disp.x, item.trans.disp.y))
    extent = inst.bbox()
    inst.trans = db.Trans(0, False, extent.left, extent.bottom)

layout.write(arguments.target)
print(f"spoil_gds: {arguments.target} written with fault '{arguments.fault}'")
