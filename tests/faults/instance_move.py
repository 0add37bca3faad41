"""Deliberate test bug: move one instance of a placed database, or give it another orientation.

Run in OpenROAD's Python: openroad -python -exit tests/faults/instance_move.py DATABASE INSTANCE DX_UM DY_UM [ORIENT]
The instance is named as in the netlist, without the escapes of the database (u_store.g_column[1].u_sram.u_low).
"""

import os
import sys

import odb

if len(sys.argv) < 5:
    sys.exit("usage: instance_move.py DATABASE INSTANCE DX_UM DY_UM [ORIENT]")
path, name, dx, dy = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
orientation = sys.argv[5] if len(sys.argv) > 5 else None

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
found = [inst for inst in block.getInsts() if inst.getName().replace("\\", "") == name]
if len(found) != 1:
    sys.exit(f"instance_move: {len(found)} instances named {name} in {path}")
inst = found[0]
box = inst.getBBox()
x, y = box.xMin() + round(dx * units), box.yMin() + round(dy * units)
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
if orientation:
    inst.setOrient(orientation)

# the orientation turns the cell about its origin, so the lower-left corner is put back afterwards
box = inst.getBBox()
origin_x, origin_y = inst.getLocation()
inst.setLocation(origin_x + x - box.xMin(), origin_y + y - box.yMin())
inst.setPlacementStatus(status)

# replace the file rather than write into it, since a build folder may hold links to another one
os.remove(path)
odb.write_db(database, path)
box = inst.getBBox()
print(f"instance_move: {name} {inst.getOrient()} at ({box.xMin() / units:.3f}, {box.yMin() / units:.3f}) in {path}")
