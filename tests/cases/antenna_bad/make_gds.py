# Bad antenna layout: four NMOS gates, each an instance named after its fault, with Metal1 wires of their own length
# Usage: python3 make_gds.py OUT.gds

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

# Every gate is 0.13 um by 1 um, and each wire 0.2 um wide, so a wire of L um gives a ratio of 0.2 L / 0.13
GATE_AREA = 0.13
WIRE_WIDTH = 0.2

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def draw(cell, layer, left, bottom, right, top_edge):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


# Transistor cell
# The poly contact lies under a Metal1 pad at (0.9 .. 1.1, 1.6 .. 1.8)
nmos = layout.create_cell("nmos")
draw(nmos, ACTIV, 0.0, 0.0, 2.0, 1.0)
draw(nmos, GATPOLY, 0.935, -0.3, 1.065, 1.5)
draw(nmos, GATPOLY, 0.8, 1.5, 1.2, 1.9)
draw(nmos, CONT, 0.92, 1.62, 1.08, 1.78)
draw(nmos, METAL1, 0.9, 1.6, 1.1, 1.8)


# Instances carry their names in property 1, as in the flow's GDS
def gate_wire(name, y, length):
    instance = top.insert(db.DCellInstArray(nmos.cell_index(), db.DTrans(0.0, y)))
    instance.set_property(1, name)
    draw(top, METAL1, 0.9, y + 1.6, 0.9 + length, y + 1.8)
    print(f"{name}: gate at (1.00, {y + 0.5:.2f}), Metal1 ratio {WIRE_WIDTH * length / GATE_AREA:.0f}")


# long_wire: far over the limit with no diode at all
# near_limit: between 200 and 220, which may stand
# short_wire: well inside the limit
gate_wire("long_wire", 0.0, 390.0)
gate_wire("near_limit", 10.0, 136.5)
gate_wire("short_wire", 20.0, 30.0)

# late_driver: the driver's drain joins the gate only on Metal2, so the kit's deck counts it as a diode on
# Metal1 too and passes the net, and the strict deck must not
y = 30.0
gate_wire("late_driver", y, 260.0)
draw(top, VIA1, 260.6, y + 1.62, 260.79, y + 1.79)
draw(top, METAL2, 260.5, y + 1.5, 270.9, y + 1.9)
draw(top, VIA1, 270.6, y + 1.62, 270.79, y + 1.79)
draw(top, METAL1, 270.5, y + 1.5, 271.2, y + 2.2)
draw(top, ACTIV, 270.3, y + 1.3, 271.4, y + 2.4)
draw(top, CONT, 270.77, y + 1.77, 270.93, y + 1.93)

layout.write(sys.argv[1])
