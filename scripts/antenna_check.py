#!/usr/bin/env python3
# Verdict on a report of the strict antenna deck: every gate over the metal ratio, by place and instance

import argparse
import functools
import os
import sys

import klayout.db
import klayout.rdb

# Cumulative ratio that each category of the deck judges
METAL_RATIOS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Ant.d_Via1": "sum_v1",
    "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
WITH_DIODE_RULES = [name.replace("Ant.b_", "Ant.e_") for name in METAL_RATIOS] + \
    [name.replace("Ant.d_", "Ant.f_") for name in VIA_RATIOS]

arguments = argparse.ArgumentParser()
arguments.add_argument("report")
arguments.add_argument("--topcell", required=True)
arguments.add_argument("--gds", help="layout for instance names")
arguments.add_argument("--limit", type=float, default=200.0)
arguments.add_argument("--tolerated", type=float, default=220.0)
arguments.add_argument("--status", type=int, default=0, help="klayout's exit status")
arguments.add_argument("--seconds", type=int)
options = arguments.parse_args()

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def verdict():
    print("ANTENNA FAIL" if failures else "ANTENNA PASS")
    sys.exit(1 if failures else 0)


# Run
if options.seconds is not None:
    print(f"run time: {options.seconds // 60} min {options.seconds % 60} s")
if options.status == 124:
    fail("klayout was stopped by the time-out")
elif options.status != 0:
    fail(f"klayout exited with status {options.status}")
if not os.path.isfile(options.report):
    fail(f"no report at {options.report}")
    verdict()

report = klayout.rdb.ReportDatabase("antenna")
try:
    report.load(options.report)
except RuntimeError as error:
    fail(f"report not readable: {error}")
    verdict()
if report.top_cell_name != options.topcell:
    fail(f"report is for cell '{report.top_cell_name}', not '{options.topcell}'")

# Sections
# A deck that stopped early leaves rules out of the report
categories = {category.rdb_id(): category.name() for category in report.each_category()}
for name in list(METAL_RATIOS) + list(VIA_RATIOS) + OTHER_RULES + WITH_DIODE_RULES:
    if name not in categories.values():
        fail(f"rule {name} missing from the report")


# Layout
layout = None
if options.gds:
    layout = klayout.db.Layout()
    layout.read(options.gds)
    layout_top = layout.cell(options.topcell)
    if layout_top is None:
        fail(f"no cell {options.topcell} in {options.gds}")
        verdict()


# Places in the top cell
# An item in a child cell stands for every placement of that cell, though the report lists one reference
# only, so the placements come from the layout where it is given.
@functools.cache
def placements(cell_id):
    cell = report.cell_by_id(cell_id)
    if cell.name() == options.topcell:
        return [klayout.db.DCplxTrans()]
    name = cell.layout_name() or cell.name()
    if layout is not None and not cell.variant() and layout.cell(name) is not None:
        found = []
        iterator = klayout.db.RecursiveInstanceIterator(layout, layout_top)
        iterator.targets = [layout.cell(name).cell_index()]
        while not iterator.at_end():
            found.append(iterator.dtrans() * iterator.inst_dtrans())
            iterator.next()
        return found
    if layout is not None:
        print(f"note: cell {cell.qname()} is not in the layout as such, so only its references in the report count")
    found = []
    for reference in cell.each_reference():
        for outer in placements(reference.parent_cell_id):
            found.append(outer * reference.trans)
    return found


def instance_at(point):
    """Innermost instance under a point, as a path of instance names."""
    if layout is None:
        return ""
    probe = klayout.db.DBox(point, point).enlarged(0.001, 0.001).to_itype(layout.dbu)
    best, depth = "", -1
    iterator = klayout.db.RecursiveInstanceIterator(layout, layout_top, probe, True)
    while not iterator.at_end():
        elements = list(iterator.path()) + [iterator.current_inst_element()]
        box = iterator.dtrans() * iterator.inst_dtrans() * iterator.inst_cell().dbbox()
        if len(elements) > depth and box.contains(point):
            names = []
            for element in elements:
                name = element.inst().property(1)
                names.append(str(name) if name is not None else element.inst().cell.name)
            best = "/".join(names) + f" ({iterator.inst_cell().name})"
            depth = len(elements)
        iterator.next()
    return best


# Items
# One gate fails under every layer from the first over the limit up, so rules are gathered by place
shapes = {}
unparsed = 0
others = 0
for item in report.each_item():
    rule = categories.get(item.category_id(), "?")
    polygon = None
    values = {}
    for value in item.each_value():
        if value.is_polygon():
            polygon = value.polygon()
        elif value.tag_id and value.is_float():
            values[report.tag_name(value.tag_id)] = value.float()
    if polygon is None:
        box = None
        for value in item.each_value():
            if value.is_box():
                box = value.box()
        polygon = klayout.db.DPolygon(box) if box else None

    places = placements(item.cell_id())
    if not places:
        fail(f"{rule}: an item in cell {report.cell_by_id(item.cell_id()).name()}, which is not placed in the top")
        unparsed += 1
        continue

    if rule in METAL_RATIOS:
        ratio = values.get(METAL_RATIOS[rule])
        if ratio is None or polygon is None or ratio < options.limit:
            fail(f"{rule}: an item without its ratio {METAL_RATIOS[rule]} over {options.limit:g} or without a shape")
            unparsed += 1
            continue
        for trans in places:
            shape = trans * polygon
            key = (shape.bbox().center().x, shape.bbox().center().y)
            entry = shapes.setdefault(key, {"ratio": 0.0, "rules": [], "shape": shape})
            entry["ratio"] = max(entry["ratio"], ratio)
            entry["rules"].append(list(METAL_RATIOS).index(rule))
    else:
        # Via ratios have a limit of 20 with no stated allowance, and the other rules give no ratio at all.
        # Ant.e and Ant.f items can only come from a deck that still sets the diode flag.
        others += 1
        where = "no shape"
        if polygon is not None:
            centers = [trans * polygon.bbox().center() for trans in places]
            where = " ".join(f"({point.x:.2f}, {point.y:.2f})" for point in centers) + " " + instance_at(centers[0])
        ratio = values.get(VIA_RATIOS.get(rule, ""))
        fail(f"{rule}: " + (f"ratio {ratio:.1f} " if ratio is not None else "") + f"at {where}")

# Inputs over the metal limit
# Every gate of one net has the same ratio, so the gate shapes of an instance with one ratio make one input.
# Without the layout each shape stands alone.
inputs = {}
for key, entry in shapes.items():
    point = klayout.db.DPoint(*key)
    instance = instance_at(point)
    group = (instance, round(entry["ratio"], 3)) if instance else (key, entry["ratio"])
    found = inputs.setdefault(group, {"ratio": entry["ratio"], "rules": [], "points": [], "instance": instance})
    found["rules"] += entry["rules"]
    found["points"].append(point)

over = 0
between = 0
for entry in sorted(inputs.values(), key=lambda found: (-found["ratio"], found["instance"])):
    ratio = entry["ratio"]
    standing = ratio <= options.tolerated
    if standing:
        between += 1
    else:
        over += 1
    point = min(entry["points"], key=lambda point: (point.x, point.y))
    first = list(METAL_RATIOS)[min(entry["rules"])].replace("Ant.b_", "")
    line = f"ratio {ratio:7.1f} from {first:9s} at ({point.x:.2f}, {point.y:.2f}) {entry['instance']}"
    if len(entry["points"]) > 1:
        line += f" [{len(entry['points'])} gate shapes]"
    if standing:
        print(f"stands {line}")
    else:
        fail(line)

print(f"antenna: {len(inputs)} inputs ({len(shapes)} gate shapes) at or over {options.limit:g}: "
      f"{over} over {options.tolerated:g}, {between} from {options.limit:g} to {options.tolerated:g}; "
      f"{others} items of other rules; {unparsed} items without a ratio")
verdict()
