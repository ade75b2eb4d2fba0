#!/usr/bin/env python3
"""Pin table of the top's abstract for the integration notes."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

GENERATOR = "scripts/pin_table.py"
EDGES = ("west", "north", "south", "east")
ALONG = {"west": "y", "east": "y", "north": "x", "south": "x"}
HEADINGS = {"west": "West edge, south to north", "north": "North edge, west to east",
            "south": "South edge, west to east", "east": "East edge, south to north"}
SLACK = 0.0005


class TableError(Exception):
    pass


def read_macro(path):
    text = Path(path).read_text()
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise TableError(f"{path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise TableError(f"{path}: {name} states no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\b", pin_body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 5:
                        raise TableError(f"{path}: pin {pin}: unexpected shape: {line.strip()}")
                    shapes.append((layer, *map(float, words[1:])))
        if not shapes:
            raise TableError(f"{path}: pin {pin} has no shape")
        pins[pin] = {"direction": direction.group(1).lower() if direction else "?",
                     "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise TableError(f"{path}: {name} has no pins")
    return name, float(size.group(1)), float(size.group(2)), pins


def read_slices(path, master):
    """Die size and the placed instances of one master from a DEF."""
    scale, die, slices = None, None, []
    in_components = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                scale = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2 and words[2] == master:
                placed = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not placed:
                    raise TableError(f"{path}: {words[1]} is not placed")
                slices.append((words[1], int(placed.group(2)), int(placed.group(3)), placed.group(4)))
    if scale is None or die is None or len(die) != 4:
        raise TableError(f"{path}: no UNITS or rectangular DIEAREA ahead of COMPONENTS")
    if not slices:
        raise TableError(f"{path}: no instance of {master}")
    die = [value / scale for value in die]
    slices = [(name, x / scale, y / scale, orientation) for name, x, y, orientation in slices]
    return die, sorted(slices, key=lambda entry: entry[1])


def edge_of(pin, shapes, width, height):
    """Edge, layer and centre along the edge of the one shape that meets the boundary."""
    found = []
    for layer, x1, y1, x2, y2 in shapes:
        touches = {"west": x1 <= SLACK, "east": x2 >= width - SLACK,
                   "south": y1 <= SLACK, "north": y2 >= height - SLACK}
        edges = [edge for edge, hit in touches.items() if hit]
        if len(edges) == 1:
            edge = edges[0]
            centre = (y1 + y2) / 2 if ALONG[edge] == "y" else (x1 + x2) / 2
            found.append((edge, layer, centre))
        elif len(edges) > 1:
            raise TableError(f"pin {pin} sits in a corner ({', '.join(edges)})")
    if len(found) != 1:
        raise TableError(f"pin {pin} has {len(found)} shapes on the die boundary, expected 1")
    return found[0]


def split_bit(pin):
    bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    return (bit.group(1), int(bit.group(2))) if bit else (pin, None)


def runs_along(entries):
    """Consecutive bits of one bus, same layer and direction, in order along the edge, become one run."""
    runs = []
    for pin, direction, layer, position in entries:
        base, bit = split_bit(pin)
        if runs:
            last = runs[-1]
            step = None if last["bit"] is None or bit is None else bit - last["bits"][-1]
            same = last["base"] == base and last["layer"] == layer and last["direction"] == direction
            if same and step in (1, -1) and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2]):
                last["bits"].append(bit)
                last["positions"].append(position)
                continue
        runs.append({"base": base, "bit": bit, "bits": [bit], "layer": layer, "direction": direction,
                     "positions": [position]})
    return runs


def run_row(run):
    positions = run["positions"]
    if run["bit"] is None:
        name = run["base"]
    elif len(run["bits"]) == 1:
        name = f"{run['base']}[{run['bits'][0]}]"
    else:
        name = f"{run['base']}[{run['bits'][0]}:{run['bits'][-1]}]"
    if len(positions) == 1:
        return [f"``{name}``", run["direction"], run["layer"], f"{positions[0]:.2f}", ""]
    gaps = [b - a for a, b in zip(positions, positions[1:])]
    if max(gaps) - min(gaps) < 0.005:
        pitch = f"{gaps[0]:.2f}"
    else:
        pitch = f"{min(gaps):.2f} to {max(gaps):.2f}"
    return [f"``{name}``", run["direction"], run["layer"], f"{positions[0]:.2f} to {positions[-1]:.2f}", pitch]


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def supply_rows(pins):
    """Vertical straps of each supply pin, grouped by the spans that they cover."""
    rows = []
    for pin in sorted(pins):
        if pins[pin]["use"] not in ("POWER", "GROUND"):
            continue
        straps = {}
        for layer, x1, y1, x2, y2 in pins[pin]["shapes"]:
            if y2 - y1 <= x2 - x1:
                raise TableError(f"supply pin {pin} has a shape that is not a vertical strap")
            straps.setdefault((layer, round(x2 - x1, 3), round((x1 + x2) / 2, 3)), []).append((y1, y2))
        groups = {}
        for (layer, width, centre), spans in straps.items():
            groups.setdefault((layer, width, tuple(sorted(spans))), []).append(centre)
        for (layer, width, spans), centres in sorted(groups.items(), key=lambda item: min(item[1])):
            centres = sorted(centres)
            steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            if len(centres) <= 6:
                where, pitch = ", ".join(f"{x:.2f}" for x in centres), ""
            else:
                where = f"{centres[0]:.2f} to {centres[-1]:.2f}"
                pitch = f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}"
            if len(spans) <= 2:
                covered = ", ".join(f"{y1:.2f} to {y2:.2f}" for y1, y2 in spans)
            else:
                covered = f"{len(spans)} pieces, {spans[0][0]:.2f} to {max(y2 for _, y2 in spans):.2f}"
            rows.append([f"``{pin}``", layer, f"{width:.2f}", str(len(centres)), where, pitch, covered])
    if not rows:
        raise TableError("the abstract has no supply pins")
    return rows


def include(arguments):
    design, width, height, pins = read_macro(arguments.lef)
    slice_name, slice_width, slice_height, _ = read_macro(arguments.slice_lef)
    if slice_name != arguments.slice:
        raise TableError(f"{arguments.slice_lef} holds {slice_name}, not {arguments.slice}")
    die, slices = read_slices(arguments.def_path, arguments.slice)
    if abs(die[2] - die[0] - width) > SLACK or abs(die[3] - die[1] - height) > SLACK:
        raise TableError(f"the DEF's die ({die[2] - die[0]:g} by {die[3] - die[1]:g} um) is not the "
                         f"abstract's ({width:g} by {height:g} um)")

    by_edge = {edge: [] for edge in EDGES}
    for pin, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, position = edge_of(pin, entry["shapes"], width, height)
        by_edge[edge].append((pin, entry["direction"], layer, position))
    signal_count = sum(len(entries) for entries in by_edge.values())

    lines = [f".. Generated by {GENERATOR}; do not edit by hand.",
             f"   Read from {Path(arguments.lef).name}, {Path(arguments.def_path).name} and "
             f"{Path(arguments.slice_lef).name} of run {arguments.run}.", ""]
    lines += textwrap.wrap(
        f"The abstract of run {arguments.run} is {width:g} um by {height:g} um with {signal_count} signal pins. "
        "Positions are pin centres in um from the die's south-west corner. A bus is written in its order along the "
        "edge, so ``[0:127]`` starts with bit 0, and a pitch given as a range alternates between whole routing "
        "tracks.", 118) + [""]

    # Signal pins, edge by edge
    header = ["Ports", "Direction", "Layer", "Position (um)", "Pitch (um)"]
    for edge in EDGES:
        entries = sorted(by_edge[edge], key=lambda entry: entry[3])
        if not entries:
            continue
        title = f"{HEADINGS[edge]} ({len(entries)} pins, {ALONG[edge]} of the centre)"
        lines += [title, "^" * len(title), ""]
        lines += table(header, [run_row(run) for run in runs_along(entries)]) + [""]

    # Supply straps
    title = "Supply pins"
    lines += [title, "^" * len(title), ""]
    lines += ["The supply pins are vertical straps. A row groups the straps that cover the same spans of y.", ""]
    lines += table(["Net", "Layer", "Width (um)", "Straps", "x (um)", "Pitch (um)", "y (um)"],
                   supply_rows(pins)) + [""]

    # Slices, west to east
    title = "Slices"
    lines += [title, "^" * len(title), ""]
    lines += textwrap.wrap(f"Each ``{arguments.slice}`` is {slice_width:g} um by {slice_height:g} um. Origins are the "
                           f"lower-left corners as placed in the DEF of run {arguments.run}.", 118) + [""]
    rows = []
    for index, (name, x, y, orientation) in enumerate(slices):
        channel = f"{slices[index + 1][1] - x - slice_width:.2f}" if index + 1 < len(slices) else ""
        rows.append([f"``{name}``", f"{x:.2f}", f"{y:.2f}", orientation, channel])
    lines += table(["Instance", "Origin x (um)", "Origin y (um)", "Orientation", "Channel to the east (um)"], rows)

    summary = (f"pin table: {signal_count} signal pins of {design} on "
               + ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES) + f"; {len(slices)} slices")
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the top's abstract (views: ete_top/ete_top.lef)")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF, for the slices")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, for its size")
    parser.add_argument("--slice", default="ete_slice", help="master name of the slice")
    parser.add_argument("--run", required=True, help="run name the views come from, e.g. top-11")
    parser.add_argument("--out", required=True, help="reStructuredText include to write")
    arguments = parser.parse_args()

    try:
        lines, summary = include(arguments)
    except (TableError, OSError) as error:
        print(f"PIN TABLE FAIL: {error}")
        sys.exit(1)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{summary}; {arguments.out}")


main()
