# Bad copy of a GDS for the mask list

import re
import sys

import klayout.db as db

SITE = 0.054
SKIP = re.compile(r"(VIA|fake|TAPCELL|FILLER|DECAP)")

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# Shift the first logic cell one site to the right
step = db.ICplxTrans(db.Vector(int(round(SITE / layout.dbu)), 0))
moved = None
for instance in top.each_inst():
    if not SKIP.match(instance.cell.name):
        was = instance.dcplx_trans.disp
        instance.transform(step)
        moved = (instance.cell.name, was, instance.dcplx_trans.disp)
        break
if moved is None:
    print(f"masks: {source} places no logic cell")
    sys.exit(1)

layout.write(target)
print(f"masks: wrote {target} with one {moved[0]} moved from ({moved[1].x:.3f}, {moved[1].y:.3f}) "
      f"to ({moved[2].x:.3f}, {moved[2].y:.3f}) um")

# Name the moved cell for the make rule
with open(edited, "w") as out:
    out.write(moved[0] + "\n")
