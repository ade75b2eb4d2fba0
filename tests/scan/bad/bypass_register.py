#!/usr/bin/env python3
"""Copies a netlist with one scan register taken out of its chain.

The register after it takes its scan data from the register before it, so the chain becomes one shorter
than the flow's report says, while every cell and functional connection stays as it was.
"""

import re
import sys

SCAN_CELL = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+ |\S+)\s*\(", re.S)
PIN = re.compile(r"\.(SCD|Q)\((\\\S+ |[^()]+?)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bypass_register.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    statements = text.split(";")

    registers = []
    for index, statement in enumerate(statements):
        cell = SCAN_CELL.match(statement)
        if cell:
            pins = dict((pin, net.strip()) for pin, net in PIN.findall(statement))
            if "SCD" in pins and "Q" in pins:
                registers.append((index, cell.group(1).strip(), pins["SCD"], pins["Q"]))
    driver = dict((q, name) for _, name, _, q in registers)
    loads = {}
    for index, name, scd, _ in registers:
        loads.setdefault(scd, []).append(index)

    # A register in the middle of a chain: a register drives its scan input, and its output is the scan input
    # of exactly one other register
    for _, name, scd, q in registers[len(registers) // 2:]:
        if scd in driver and len(loads.get(q, [])) == 1:
            successor = loads[q][0]
            statements[successor] = re.sub(r"\.SCD\(" + re.escape(q) + r"\s*\)", lambda _: ".SCD(" + scd + " )",
                                           statements[successor])
            open(sys.argv[2], "w").write(";".join(statements))
            print("bypass_register: %s taken out of its chain" % name)
            return
    sys.exit("bypass_register: no register in the middle of a chain")


if __name__ == "__main__":
    main()
