# Boxes round the spare clusters of a database, in um, one a line, for the layout picture
import re
import sys

import odb
from openroad import Design, Tech

database, out, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
# Mark only the clusters that hold a spare of this list, where one is given
used = set(open(sys.argv[4]).read().split()) if len(sys.argv) > 4 else None
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
to_um = 1.0 / block.getDbUnitsPerMicron()
clusters = {}
for inst in block.getInsts():
    found = re.match(r"(spare_[a-z]+_\d+)_", inst.getName())
    if found:
        box = inst.getBBox()
        clusters.setdefault(found.group(1), []).append(box)
if used is not None:
    held = {re.match(r"(spare_[a-z]+_\d+)_", name).group(1) for name in used}
    clusters = {name: boxes for name, boxes in clusters.items() if name in held}
with open(out, "w") as marks:
    for name, boxes in sorted(clusters.items()):
        x0 = min(b.xMin() for b in boxes) * to_um - margin
        y0 = min(b.yMin() for b in boxes) * to_um - margin
        x1 = max(b.xMax() for b in boxes) * to_um + margin
        y1 = max(b.yMax() for b in boxes) * to_um + margin
        marks.write(f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}\n")
print(f"spare_marks: {len(clusters)} clusters into {out}")
if not clusters:
    sys.exit("spare_marks: no spare cluster found")
