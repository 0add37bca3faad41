"""Deliberate test bug: give every LVT cell of a database its SLVT twin, as a repair free to use SLVT might.

Run in OpenROAD's Python: openroad -python -exit tests/faults/slvt_swap.py DATABASE
"""

import os
import sys

import odb

path = sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}
swapped = 0
for inst in database.getChip().getBlock().getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_L") and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        twin = masters.get(name[:-1] + "SL")
        if twin and inst.swapMaster(twin):
            swapped += 1

# replace the file rather than write into it, since a build folder may hold links to another one
os.remove(path)
odb.write_db(database, path)
print(f"slvt_swap: {swapped} cells made SLVT in {path}")
