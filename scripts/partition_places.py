#!/usr/bin/env python3
# ============================================================================
# partition_places.py : partition placements of a top database
# ============================================================================

"""Write the place, orientation and outline of every instance of a master
in a placed database, as JSON, for scripts/check_gds.py. Exit status 1 if
the database cannot be read or holds no such instance.

    openroad -python -exit scripts/partition_places.py --odb TOP.odb \
        --master vlsu_bank --output PLACES.json
"""

import argparse
import json
import os
import sys

import odb


def fail(text):
    print(f"FAIL  partition_places: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--master", default="vlsu_bank")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    fail(f"{arguments.odb} is missing")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.odb) is None or database.getChip() is None:
    fail(f"{arguments.odb} cannot be read")
block = database.getChip().getBlock()

# Places in database units, as the database holds them
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
places = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() != arguments.master:
        continue
    x, y = inst.getLocation()
    origin_x, origin_y = master.getOrigin()
    places.append({
        "name": inst.getName(),
        "orient": inst.getOrient(),
        "status": inst.getPlacementStatus(),
        "x": x,
        "y": y,
        "width": master.getWidth(),
        "height": master.getHeight(),
        "origin": [origin_x, origin_y],
    })
if not places:
    fail(f"no instance of {arguments.master} in {arguments.odb}")

places.sort(key=lambda place: place["name"])
record = {
    "database": os.path.abspath(arguments.odb),
    "design": block.getName(),
    "master": arguments.master,
    "dbu_per_micron": dbu,
    "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
    "instances": places,
}
with open(arguments.output, "w") as output:
    json.dump(record, output, indent=1)
for place in places:
    print(f"{place['name']:24s} {place['orient']:6s} {place['status']:7s} "
          f"({place['x'] / dbu:.3f}, {place['y'] / dbu:.3f}) um")
print(f"partition_places: {len(places)} instances of {arguments.master} in {block.getName()}, "
      f"written to {arguments.output}")
