# Boxes round the macros that release 2.3 moved, in um, one a line, for the layout picture
import sys

import odb

before, after, out = sys.argv[1], sys.argv[2], sys.argv[3]
places = []
for path in (before, after):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    places.append({inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()})
to_um = 1.0 / block.getDbUnitsPerMicron()
moved = [inst for name, inst in places[1].items() if places[0][name].getLocation() != inst.getLocation()]
with open(out, "w") as marks:
    for inst in moved:
        box = inst.getBBox()
        marks.write(f"{box.xMin() * to_um - 5:.2f} {box.yMin() * to_um - 5:.2f} {box.xMax() * to_um + 5:.2f} {box.yMax() * to_um + 5:.2f}\n")
print(f"marks: {len(moved)} moved macros into {out}")
if not moved:
    sys.exit("marks: no macro moved")
