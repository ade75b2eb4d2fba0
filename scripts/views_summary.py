#!/usr/bin/env python3
"""Figures for the integration notes from the hand-off views of each level."""

import re
import sys
from pathlib import Path

LEVELS = ("ete_slice", "ete_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


class ViewError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    return path.read_text()


def abstract(level, folder):
    text = read(folder / f"{level}.lef")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{level}.lef states no SIZE")
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    signal = [body for _, body in pins if re.search(r"USE\s+(SIGNAL|CLOCK)", body)]
    gate = sum("ANTENNAGATEAREA" in body for body in signal)
    diff = sum("ANTENNADIFFAREA" in body and "ANTENNAGATEAREA" not in body for body in signal)
    return (f"{level}: {float(size.group(1)):.2f} um by {float(size.group(2)):.2f} um, {len(signal)} signal pins, "
            f"antenna gate area on {gate}, diffusion area only on {diff}, none on {len(signal) - gate - diff}")


def liberty_corner(level, folder, corner):
    text = read(folder / f"{level}_{corner}.lib")
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        if not found:
            raise ViewError(f"{level}_{corner}.lib states no {key}")
        values[key] = float(found.group(1))
    return f"{corner} {values['nom_voltage']:.2f} V {values['nom_temperature']:g} C"


def timing(level, folder, mode):
    """Port, worst-slack and insertion lines of one mode's report."""
    path = folder / "reports" / f"{level}_{mode}.timing"
    ports, worst, insertion = {}, {}, {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 5 and words[4] == "none":
            ports[tuple(words[1:4])] = None
        elif words[0] == "port" and len(words) == 7:
            corner, check, direction, slack, start, end = words[1:]
            ports[(corner, check, direction)] = (float(slack), start if direction == "input" else end)
        elif words[0] == "worst" and len(words) == 4:
            worst[(words[1], words[2])] = float(words[3])
        elif words[0] == "insertion" and len(words) == 5 and words[4] == "0":
            insertion[tuple(words[1:4])] = None
        elif words[0] == "insertion" and len(words) == 9:
            clock, corner, kind = words[1:4]
            insertion[(clock, corner, kind)] = (int(words[4]), *map(float, words[5:]))
        else:
            raise ViewError(f"{path}:{number}: unexpected line: {line}")
    for corner in CORNERS:
        for check in ("setup", "hold"):
            for direction in ("input", "output"):
                if (corner, check, direction) not in ports:
                    raise ViewError(f"{path}: no {check} slack of the {direction}s at {corner}")
    return ports, worst, insertion


def slack_text(entry):
    return "no path" if entry is None else f"{entry[0]:7.3f} {entry[1]}"


def level_summary(level, root):
    folder = root / level
    lines = [abstract(level, folder),
             "Liberty: " + ", ".join(liberty_corner(level, folder, corner) for corner in CORNERS)]
    reports = {mode: timing(level, folder, mode) for mode in MODES}

    lines += ["", f"{level} clock insertion delay from the clock port, func mode, without OCV derates (ns)",
              f"{'clock':10} {'corner':6} {'sinks':32} {'count':>6} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7}"]
    insertion = reports["func"][2]
    for (clock, corner, kind), entry in sorted(insertion.items(), key=lambda item: (
            item[0][0], CORNERS.index(item[0][1]), item[0][2] != "registers")):
        if entry is None:
            continue
        count, low, high, mean, spread = entry
        lines.append(f"{clock:10} {corner:6} {kind:32} {count:6d} {low:7.3f} {high:7.3f} {mean:7.3f} {spread:7.3f}")

    lines += ["", f"{level} worst slack of the port budgets and of any path (ns), with the port"]
    for mode in MODES:
        ports, worst, _ = reports[mode]
        for corner in CORNERS:
            for check in ("setup", "hold"):
                lines.append(f"{mode:5} {corner:4} {check:5}  in {slack_text(ports[(corner, check, 'input')]):34}"
                             f" out {slack_text(ports[(corner, check, 'output')]):34}"
                             f" all {worst.get((corner, check), float('nan')):7.3f}")
    return lines, insertion


def through_top(slice_insertion, top_insertion):
    """The slices' registers reached through the top: the top's arrival at the slice pins plus the slice's own."""
    lines = ["", "ete_slice registers through the top, core_clk, func mode (sum of both levels, ns)",
             f"{'corner':6} {'min':>7} {'max':>7}"]
    for corner in CORNERS:
        pin = top_insertion.get(("core_clk", corner, "ete_slice"))
        inside = slice_insertion.get(("core_clk", corner, "registers"))
        if pin is None or inside is None:
            raise ViewError(f"no core_clk insertion of the slices' pins or registers at {corner}")
        lines.append(f"{corner:6} {pin[1] + inside[1]:7.3f} {pin[2] + inside[2]:7.3f}")
    return lines


def main():
    root = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views")
    try:
        output, insertions = [], {}
        for level in LEVELS:
            lines, insertions[level] = level_summary(level, root)
            output += lines + [""]
        output += through_top(insertions["ete_slice"], insertions["ete_top"])
    except ViewError as error:
        print(f"VIEWS SUMMARY FAIL: {error}")
        sys.exit(1)
    print("\n".join(output))


main()
