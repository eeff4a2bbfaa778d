"""Copy of a top GDS with u_chain3 moved 0.48 um east and a stray 1 um square of Metal1 in the partition cell."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
partition = layout.cell("smap_chain")
partition.shapes(layout.layer(8, 0)).insert(db.DBox(0.2, 0.2, 1.2, 1.2))

placed = [instance for instance in layout.top_cell().each_inst() if instance.cell_index == partition.cell_index()]
east = max(placed, key=lambda instance: instance.trans.disp.x)
east.transform(db.Trans(db.Vector(round(0.48 / layout.dbu), 0)))
layout.write(target)
