#!/usr/bin/env python3
"""Cell counts of the sky130 and IHP netlists, from Yosys 'stat' reports of the whole hierarchy."""
import re
import sys
from collections import Counter

LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\\?\w+)$")


def read_stat(path):
    modules = {}
    areas = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                break
            modules[name] = Counter()
            continue
        match = LINE.match(line)
        if match and name and match.group(3) not in ("wires", "ports", "memories", "processes", "cells", "submodules"):
            count, area, cell = int(match.group(1)), match.group(2), match.group(3).lstrip("\\")
            modules[name][cell] += count
            if area != "-":
                areas[cell] = float(area) / count
    return modules, areas


def leaves(modules, name):
    total = Counter()
    for cell, count in modules[name].items():
        if cell in modules:
            for leaf, leaf_count in leaves(modules, cell).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    return total


def figures(path):
    modules, areas = read_stat(path)
    top_own = Counter({cell: count for cell, count in modules["ete_top"].items() if cell != "ete_slice"})
    modules["ete_top_own"] = top_own
    result = {}
    for level in ("ete_slice", "ete_top_own", "ete_top"):
        cells = leaves(modules, level)
        macros = sum(count for cell, count in cells.items() if ("sram" in cell.lower() or cell.startswith("RM_IHPSG13")))
        logic = {cell: count for cell, count in cells.items() if not ("sram" in cell.lower() or cell.startswith("RM_IHPSG13"))}
        result[level] = {
            "cells": sum(logic.values()),
            "flops": sum(count for cell, count in logic.items() if re.search(r"__df|_dfr", cell)),
            "clock gates": sum(count for cell, count in logic.items() if "lclkp" in cell or "lgcp" in cell),
            "SRAM macros": macros,
            "std-cell area (um2)": round(sum(count * areas[cell] for cell, count in logic.items())),
        }
    return result


def main():
    kits = [figures(path) for path in sys.argv[1:3]]
    rows = []
    for level, label in (("ete_slice", "ete_slice"), ("ete_top_own", "ete_top (own)"), ("ete_top", "ete_top (all)")):
        for figure in kits[0][level]:
            rows.append((f"{label} {figure}", f"{kits[0][level][figure]:,}", f"{kits[1][level][figure]:,}"))
    width = [max(len(row[column]) for row in rows + [("figure", "sky130", "IHP")]) for column in range(3)]
    rule = "  ".join("=" * size for size in width)
    print(rule)
    print("  ".join(text.ljust(size) for text, size in zip(("figure", "sky130", "IHP"), width)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(size) for text, size in zip(row, width)))
    print(rule)


if __name__ == "__main__":
    main()
