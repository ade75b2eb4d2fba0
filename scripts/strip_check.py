# Strip-level checks across ete_top and its four slices: utilization, channels, cell total, no TopMetal2
# Run with 'openroad -python', which provides both odb and KLayout's database module.

import os
import re
import sys

import klayout.db
import odb

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
UTILIZATION_TARGET = 53.0
CHANNEL_LIMIT_UM = 40.0
PLANNED_CELLS = 82000

failures = []


def fail(check, message):
    print(f"FAIL {check}: {message}")
    failures.append(check)


def load(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def contents(block):
    """Standard cells (no fill, decap or tap) by count and area, and macros by name, in um2."""
    scale = block.getDbUnitsPerMicron()
    cells, cell_area, macros = 0, 0.0, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale**2
        if master.isBlock():
            macros[inst.getName()] = (master.getName(), area)
        elif not master.isFiller() and master.getType() != "CORE_WELLTAP":
            cells += 1
            cell_area += area
    return cells, cell_area, macros


def box_um(box, scale):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


top = load(os.environ["STRIP_TOP_ODB"])
slice_block = load(os.environ["STRIP_SLICE_ODB"])
for name, block in (("top", top), ("slice", slice_block)):
    if block is None:
        fail("inputs", f"no {name} database at {os.environ['STRIP_' + name.upper() + '_ODB']}")

if top is not None and slice_block is not None:
    print(f"databases: {os.environ['STRIP_TOP_ODB']}, {os.environ['STRIP_SLICE_ODB']}")
    scale = top.getDbUnitsPerMicron()
    top_cells, top_cell_area, top_macros = contents(top)
    slice_cells, slice_cell_area, slice_macros = contents(slice_block)
    slice_instances = {name: top.findInst(name) for name in SLICES}
    missing = [name for name, inst in slice_instances.items() if inst is None]
    if missing:
        fail("inputs", f"the top holds no {', '.join(missing)}")
    else:
        # Utilization
        # Each slice counts with its own cells and macros, not with its outline.
        srams = [area for master, area in top_macros.values() if master != "ete_slice"]
        slice_sram_area = sum(area for _, area in slice_macros.values())
        core = top.getCoreArea()
        core_area = core.dx() * core.dy() / scale**2
        used = top_cell_area + sum(srams) + 4 * (slice_cell_area + slice_sram_area)
        utilization = 100.0 * used / core_area
        targets = open("flow/ete_top/targets.tcl").read()
        low, high = (100.0 * float(value) for value in re.search(r"set utilization \{(\S+) (\S+)\}", targets).groups())
        print(f"utilization: {utilization:.1f}% of {core_area / 1e6:.3f} mm2 core (target {UTILIZATION_TARGET:.0f}%, "
              f"band {low:.0f} to {high:.0f}%)")
        print(f"  top cells {top_cell_area / 1e6:.3f} mm2, top macros {sum(srams) / 1e6:.3f} mm2 ({len(srams)}), "
              f"slice cells 4 x {slice_cell_area / 1e6:.3f} mm2, slice macros 4 x {slice_sram_area / 1e6:.3f} mm2")
        if not low <= utilization <= high:
            fail("utilization", f"{utilization:.1f}% lies outside {low:.0f} to {high:.0f}%")

        # Channels between slices
        boxes = sorted((box_um(slice_instances[name].getBBox(), scale), name) for name in SLICES)
        for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
            channel = east[0] - west[2]
            print(f"channel {west_name} to {east_name}: {channel:.2f} um")
            if channel < 0:
                fail("channels", f"{west_name} and {east_name} overlap by {-channel:.2f} um")
            elif channel > CHANNEL_LIMIT_UM:
                fail("channels", f"{channel:.2f} um between {west_name} and {east_name}, over {CHANNEL_LIMIT_UM:.0f} um")
        if [name for _, name in boxes] != SLICES:
            fail("channels", f"slices in order {', '.join(name for _, name in boxes)} from west to east")

        # Placed cells
        total = top_cells + 4 * slice_cells
        print(f"placed cells: {total} ({top_cells} in the top, 4 x {slice_cells} in the slices), "
              f"{100.0 * total / PLANNED_CELLS:.0f}% of the planned {PLANNED_CELLS}; "
              f"macros: {len(srams) + 4 * len(slice_macros)}")

# TopMetal2
# The block draws no TopMetal2 at all, which also keeps TM2.bR (5 um between TopMetal2 lines over 5 um wide
# that run side by side for over 50 um) in straps and rings. TopVia2 would land on TopMetal2, so it counts
# too. TopMetal1 must be present, to show that the layers were read.
layer_map = open(os.environ["STRIP_LAYER_MAP"]).read()
numbers = {}
for name in ("TopMetal1", "TopVia2", "TopMetal2"):
    numbers[name] = sorted({int(number) for number in re.findall(rf"^{name}\s+\S+\s+(\d+)\s+\d+", layer_map, re.M)})
    if not numbers[name]:
        fail("inputs", f"{name} is not in {os.environ['STRIP_LAYER_MAP']}")
print(f"GDS layers: TopMetal2 {numbers['TopMetal2']}, TopVia2 {numbers['TopVia2']}, TopMetal1 {numbers['TopMetal1']}"
      " (all datatypes)")
for level in ("slice", "top"):
    path = os.environ[f"STRIP_{level.upper()}_GDS"]
    if not os.path.isfile(path):
        fail("topmetal2", f"no GDS at {path}")
        continue
    layout = klayout.db.Layout()
    layout.read(path)
    design = f"ete_{level}"
    if not layout.has_cell(design):
        fail("topmetal2", f"{path} holds no cell {design}")
        continue
    cell = layout.cell(design)
    counts = {name: 0 for name in numbers}
    holders = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, layers in numbers.items():
            if info.layer in layers:
                shapes = cell.begin_shapes_rec(index)
                while not shapes.at_end():
                    counts[name] += 1
                    if name != "TopMetal1":
                        holders.add(layout.cell(shapes.cell_index()).name)
                    shapes.next()
    print(f"{level} GDS {path} (cell {cell.name}): {counts['TopMetal2']} TopMetal2 and {counts['TopVia2']} TopVia2 "
          f"shapes, {counts['TopMetal1']} TopMetal1 shapes")
    if counts["TopMetal1"] == 0:
        fail("topmetal2", f"{level} GDS has no TopMetal1 shape, so its layers were not read as expected")
    if counts["TopMetal2"] or counts["TopVia2"]:
        fail("topmetal2", f"{level} GDS draws {counts['TopMetal2']} TopMetal2 and {counts['TopVia2']} TopVia2 shapes, "
                          f"in {', '.join(sorted(holders)[:5])}")
    else:
        print(f"  TM2.bR: the {level} draws no TopMetal2, so no strap, ring or signal line can break it")

if failures:
    print(f"STRIP FAIL: {', '.join(dict.fromkeys(failures))}")
    sys.exit(1)
print("STRIP PASS")
