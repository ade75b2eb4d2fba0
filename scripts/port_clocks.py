#!/usr/bin/env python3
"""Compares the clock net of every register between the sky130 and IHP netlists."""
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CLOCK = re.compile(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def register_clocks(path):
    clocks = {}
    module = None
    text = open(path).read()
    for block in re.split(r"^endmodule", text, flags=re.M):
        header = re.search(r"^module\s+(\w+)", block, re.M)
        if not header:
            continue
        module = header.group(1)
        for cell in CELL.finditer(block[header.end():]):
            name = cell.group(2).lstrip("\\")
            if not name.endswith("_reg"):
                continue
            clock = CLOCK.search(cell.group(3))
            if clock is None:
                raise SystemExit(f"{path}: register {module}/{name} has no CLK pin")
            clocks[(module, name)] = clock.group(1).strip().lstrip("\\")
    return clocks


def main():
    sky130, ihp = (register_clocks(path) for path in sys.argv[1:3])
    faults = []
    for key in sorted(set(sky130) | set(ihp)):
        if key not in ihp or key not in sky130:
            faults.append(f"{key[0]}/{key[1]}: only in the {'sky130' if key in sky130 else 'IHP'} netlist")
        elif sky130[key] != ihp[key]:
            faults.append(f"{key[0]}/{key[1]}: clocked by {sky130[key]} on sky130, {ihp[key]} on IHP")
    for fault in faults[:20]:
        print(fault)
    print(f"register clocks: {len(sky130)} registers, {len(faults)} differences")
    return 1 if faults or not sky130 else 0


if __name__ == "__main__":
    sys.exit(main())
