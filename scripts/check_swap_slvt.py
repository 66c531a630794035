import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="LEF of the SLVT cells")
parser.add_argument("--share", type=float, required=True, help="percent of the cells to swap")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.source)
library = odb.read_lef(database, arguments.lef)
block = database.getChip().getBlock()

# the same cell in SLVT, for a share of the LVT and RVT cells in turn
swapped = 0
cells = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    stem, _, flavour = name.rpartition("_ASAP7_75t_")
    if flavour not in ("L", "R") or inst.getMaster().getType() != "CORE":
        continue
    cells += 1
    twin = library.findMaster(f"{stem}_ASAP7_75t_SL")
    if twin is not None and swapped < cells * arguments.share / 100:
        inst.swapMaster(twin)
        swapped += 1
odb.write_db(database, arguments.target)
print(f"{swapped} of {cells} cells swapped to SLVT")
