# Bad strip: the last slice 60 um further east, the top's core doubled, and a slice GDS with a TopMetal2 strap
# Run with 'openroad -python'.

import os

import klayout.db
import odb

out = os.environ["STRIP_BAD"]

# Top database
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["STRIP_TOP_ODB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
last = block.findInst("u_slice3")
x, y = last.getLocation()
last.setPlacementStatus("PLACED")
last.setLocation(x + 60 * scale, y)
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + core.dx(), core.yMax()))
odb.write_db(database, f"{out}/ete_top.odb")
print(f"bad top: u_slice3 moved 60 um east, core {core.dx() / scale:.1f} um wide doubled")

# Slice GDS
# Two TopMetal1 supply straps and one TopMetal2 strap 10 um wide across the slice's height
layout = klayout.db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ete_slice")
top_metal1 = layout.layer(126, 0)
top_metal2 = layout.layer(134, 0)
for left in (20.0, 94.24):
    cell.shapes(top_metal1).insert(klayout.db.DBox(left, 0.0, left + 10.0, 1240.0))
cell.shapes(top_metal2).insert(klayout.db.DBox(200.0, 0.0, 210.0, 1240.0))
layout.write(f"{out}/ete_slice.gds")
print("bad slice GDS: one TopMetal2 strap 10 um by 1240 um")
