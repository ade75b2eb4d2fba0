"""Antenna values on the signal pins of a block's abstract LEF, from its database and the cells' own LEF."""

import argparse
import os
import re
import sys

import odb


def cell_antennas(paths):
    """{(macro, pin): {'gate': um2, 'diff': um2}} from the oxide-1 values of each LEF."""
    values = {}
    for path in paths:
        macro = pin = None
        model = "OXIDE1"
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin, model = words[1], "OXIDE1"
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = None
                elif words[0] == "ANTENNAMODEL" and pin:
                    model = words[1]
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    if kind == "gate" and model != "OXIDE1":
                        continue
                    # One value per layer; the pin's area is the largest of them
                    entry = values.setdefault((macro, pin), {})
                    entry[kind] = max(entry.get(kind, 0.0), float(words[1]))
    return values


def port_antennas(block, cells):
    """{port: (direction, gate, diff, faults)} summed over the pins of each port's net."""
    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = diff = 0.0
        faults = []
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            entry = cells.get((master, pin))
            if entry is None:
                if iterm.getIoType() in ("INPUT", "INOUT"):
                    faults.append(f"{iterm.getInst().getName()}/{pin} ({master}) has no antenna value in the LEF")
                continue
            gate += entry.get("gate", 0.0) if iterm.getIoType() in ("INPUT", "INOUT") else 0.0
            diff += entry.get("diff", 0.0)
        ports[bterm.getName()] = (bterm.getIoType(), gate, diff, faults)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--abstract", required=True, help="LEF written by write_abstract_lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, to read the result back")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' own antenna values")
    parser.add_argument("--unread", nargs="*", default=[], help="input ports that the design leaves unread")
    args = parser.parse_args()

    cells = cell_antennas(args.lef)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    ports = port_antennas(block, cells)

    faults = []
    for name in args.unread:
        if name not in ports:
            faults.append(f"{name}: listed as unread but not a signal port of {block.getName()}")

    # Rewrite the abstract, pin by pin
    lines_out = []
    seen = set()
    pin = None
    signal = False
    counts = {"gate": 0, "diff": 0, "unread": 0}
    with open(args.abstract) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin, signal = words[1], False
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[:1] == ["USE"]:
                signal = words[1] in ("SIGNAL", "CLOCK")
                lines_out.append(line)
                if not signal:
                    continue
                seen.add(pin)
                if pin not in ports:
                    faults.append(f"{pin}: pin of the abstract without a port in the database")
                    continue
                direction, gate, diff, net_faults = ports[pin]
                faults.extend(f"{pin}: {fault}" for fault in net_faults)
                indent = re.match(r"\s*", line).group(0)
                if pin in args.unread:
                    if gate or diff:
                        faults.append(f"{pin}: listed as unread but its net reaches cells")
                    counts["unread"] += 1
                    continue
                if direction in ("INPUT", "INOUT") and gate > 0:
                    if diff > 0:
                        lines_out.append(f"{indent}ANTENNADIFFAREA {diff:.5f} ;\n")
                        counts["diff"] += 1
                    lines_out.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
                    lines_out.append(f"{indent}ANTENNAGATEAREA {gate:.5f} ;\n")
                    counts["gate"] += 1
                elif direction == "OUTPUT" and diff > 0:
                    lines_out.append(f"{indent}ANTENNADIFFAREA {diff:.5f} ;\n")
                    counts["diff"] += 1
                else:
                    kind = "gate" if direction == "INPUT" else "diffusion"
                    faults.append(f"{pin}: {direction.lower()} whose net reaches no {kind} area")
                continue
            elif pin and signal and words[:1] and words[0].startswith("ANTENNA"):
                faults.append(f"{pin}: the abstract already carries {words[0]}")
            lines_out.append(line)

    for name in sorted(set(ports) - seen):
        faults.append(f"{name}: signal port of the database missing from the abstract")

    for fault in faults:
        print(f"FAIL antenna: {fault}")
    print(f"{block.getName()}: {len(seen)} signal pins, gate area on {counts['gate']}, diffusion area on "
          f"{counts['diff']}, {counts['unread']} unread")
    if faults:
        print(f"ANTENNA FAIL {block.getName()}: {len(faults)} faults, {args.out} not written")
        sys.exit(1)
    with open(args.out, "w") as lef:
        lef.writelines(lines_out)

    # Read back
    check = odb.dbDatabase.create()
    odb.read_lef(check, args.tech)
    odb.read_lef(check, args.out)
    master = check.findMaster(block.getName())
    missing = []
    for mterm in master.getMTerms() if master else []:
        name = mterm.getName()
        if mterm.getSigType() in ("POWER", "GROUND") or name in args.unread:
            continue
        gate = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        if not gate and not mterm.getDiffArea():
            missing.append(name)
    if master is None or missing:
        os.remove(args.out)
        print(f"ANTENNA FAIL {block.getName()}: read back, {len(missing)} pins without antenna values "
              f"({' '.join(missing[:5])})" if master else f"ANTENNA FAIL: {args.out} holds no {block.getName()}")
        sys.exit(1)
    print(f"ANTENNA PASS {block.getName()}")


main()
