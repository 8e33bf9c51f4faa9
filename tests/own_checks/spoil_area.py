#!/usr/bin/env python3
# ============================================================================
# spoil_area.py : bank and top databases that check_area.py must reject
# ============================================================================

# openroad -python -exit tests/own_checks/spoil_area.py --bank IN.odb OUT.odb
# openroad -python -exit tests/own_checks/spoil_area.py --top IN.odb OUT.odb
#
# The bank loses two fifths of its standard cells, which takes its
# utilization about ten points below the target. In the top, g_bank[0] moves
# 9 um west, so that the channel to g_bank[1] widens past 12 um, and the die
# grows 3% wider than 2.2:1.

import sys

import odb

kind, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

if kind == "--bank":
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
    for inst in cells[::5] + cells[1::5]:
        odb.dbInst.destroy(inst)
elif kind == "--top":
    moved = [inst for inst in block.getInsts()
             if inst.getName().replace("\\", "") == "g_bank[0].u_bank"]
    if len(moved) != 1:
        sys.exit("spoil_area: g_bank[0].u_bank not found")
    x, y = moved[0].getLocation()
    moved[0].setPlacementStatus("PLACED")
    moved[0].setLocation(x - 9 * dbu, y)
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + int(die.dx() * 1.03), die.yMax()))
else:
    sys.exit("spoil_area: give --bank or --top")

odb.write_db(database, target)
