#!/usr/bin/env python3
# ============================================================================
# spoil_floorplan.py : placed bank with a turned macro and moved pin
# ============================================================================

"""Write a copy of a placed bank database with macro g_macro[1] turned to
MX and pin rsp_valid moved to the west edge, as a bad input that
check_floorplan.py must reject.

    openroad -python -exit scripts/spoil_floorplan.py IN.odb OUT.odb
"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Turned macro
# Flattened names escape the brackets, as g_macro\[1\].u_sram/u_ram.
turned = [inst for inst in block.getInsts()
          if inst.getName().replace("\\", "").startswith("g_macro[1]")
          and inst.getMaster().getName() == "fakeram_256x64"]
if len(turned) != 1:
    sys.exit("spoil_floorplan: macro g_macro[1] not found")
turned[0].setPlacementStatus("PLACED")
turned[0].setOrient("MX")
turned[0].setPlacementStatus("FIRM")

# Moved pin
bterm = block.findBTerm("rsp_valid")
if bterm is None:
    sys.exit("spoil_floorplan: pin rsp_valid not found")
core = block.getCoreArea()
die = block.getDieArea()
for pin in bterm.getBPins():
    for box in pin.getBoxes():
        layer = box.getTechLayer()
        height = box.yMax() - box.yMin()
        width = box.xMax() - box.xMin()
        odb.dbBox_destroy(box)
        middle = (die.yMin() + die.yMax()) // 2
        odb.dbBox_create(pin, layer, die.xMin(), middle, die.xMin() + width, middle + height)

odb.write_db(database, target)
