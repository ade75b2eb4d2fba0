#!/usr/bin/env python3
"""Writes the scan shift testbench of a netlist with stitched chains, and its register delays.

The chain lengths come from the flow's scan reports, never from the netlist under test, so a chain that the
netlist gets wrong shows up in simulation. The netlist only supplies the ports, the reset pins to watch, the
reset pipeline registers and the flip-flops and latches to annotate.

The kit's cell models give every path a delay of zero. Behind a clock tree of buffers Icarus then lets a
register take its neighbour's new value in the same time step, and a chain shifts early. So every flip-flop
and latch output gets a small delay from an SDF file of its own, and the kit's models are read unchanged.
The clock gates keep zero delay, since a delay there would skew the gated clocks by the same amount.
Icarus drops the kit's ifnone edge paths, so a scan register's delay holds only while SCE is high, as it is
throughout shift.
"""

import argparse
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
MODULE = re.compile(r"^\s*module\s+(\S+)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]+?)\s*\)")
REPORT = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s")
FLOP = re.compile(r"^sg13g2_s?df\w*_\d+$")
LATCH = re.compile(r"^sg13g2_dl([hl])\w*_\d+$")


def read_modules(paths):
    """Ports and cell instances of every module in the netlists."""
    modules = {}
    for path in paths:
        name = None
        statement = ""
        with open(path) as netlist:
            for line in netlist:
                found = MODULE.match(line)
                if found:
                    name = found.group(1)
                    modules[name] = {"ports": [], "instances": []}
                    continue
                if name is None:
                    continue
                port = PORT.match(line)
                if port:
                    high = int(port.group(2)) if port.group(2) else None
                    modules[name]["ports"].append((port.group(1), port.group(4), high))
                    continue
                if line.strip().startswith("endmodule"):
                    name = None
                    continue
                statement += line
                if ";" in line:
                    instance = INSTANCE.match(statement)
                    if instance and instance.group(1) not in ("wire", "assign", "input", "output"):
                        pins = dict((pin, net.strip()) for pin, net in PIN.findall(statement))
                        modules[name]["instances"].append((instance.group(1), instance.group(2).strip(), pins))
                    statement = ""
    return modules


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            found = REPORT.match(line)
            if found:
                chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    return chains


def reference(scope, net):
    return scope + "." + (net + " " if net.startswith("\\") else net)


def storage_paths(cell):
    """Module paths into the outputs of a flip-flop or latch type, or none for any other cell."""
    outputs = ["Q"] if re.search(r"q_\d+$", cell) else ["Q", "Q_N"]
    if FLOP.match(cell):
        return [("CLK", output) for output in outputs]
    latch = LATCH.match(cell)
    if latch:
        gate = "GATE" if latch.group(1) == "h" else "GATE_N"
        return [(source, output) for source in (gate, "D") for output in outputs]
    return []


def write_delay_file(path, cell, delay):
    lines = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "%s")' % cell, ' (TIMESCALE 1ns)',
             ' (CELL', '  (CELLTYPE "%s")' % cell, '  (INSTANCE)', '  (DELAY', '   (ABSOLUTE']
    for source, output in storage_paths(cell):
        lines.append('    (IOPATH %s %s (%g))' % (source, output, delay))
    lines += ['   )', '  )', ' )', ')']
    with open(path, "w") as delay_file:
        delay_file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", required=True, help="scan report of the top's own chains")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCE=MODULE:REPORT:FIRST, a hardened block whose chain k is chain FIRST + k")
    parser.add_argument("--clock", action="append", default=[], help="PORT=DOMAIN as named in the reports")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--tail", type=int, default=160, help="pattern bits beyond the longest chain")
    parser.add_argument("--register-delay", type=float, default=0.1,
                        help="clock to output delay in ns given to every flip-flop and latch")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    modules = read_modules(options.netlist)
    if options.top not in modules:
        sys.exit("scan_bench: no module %s" % options.top)

    chains = read_report(options.report)
    scopes = [("dut", options.top)]
    for block in options.block:
        instance, rest = block.split("=")
        module, report, first = rest.split(":")
        scopes.append(("dut." + instance, module))
        for number, (domain, length) in read_report(report).items():
            chains[int(first) + number] = (domain, length)
    if not chains:
        sys.exit("scan_bench: no chains in the reports")

    clocks = dict(entry.split("=") for entry in options.clock)
    holds = dict(entry.split("=") for entry in options.hold)
    ports = modules[options.top]["ports"]
    names = [name for _, name, _ in ports]
    for port in list(clocks) + list(holds) + ["scan_in", "scan_out"]:
        if port not in names:
            sys.exit("scan_bench: %s has no port %s" % (options.top, port))
    for number, (domain, _) in chains.items():
        if domain not in clocks.values():
            sys.exit("scan_bench: chain %d is on %s, which no --clock names" % (number, domain))

    # Reset and set pins of every register and latch, the reset pipeline registers and every storage cell
    watched = []
    pipeline = []
    storage = []
    for scope, module in scopes:
        if module not in modules:
            sys.exit("scan_bench: no netlist for %s" % module)
        nets = set()
        for cell, instance, pins in modules[module]["instances"]:
            if storage_paths(cell):
                storage.append((cell, reference(scope, instance)))
            for pin in ("RESET_B", "SET_B"):
                if pin in pins and not pins[pin].startswith("tie_"):
                    nets.add(pins[pin])
            if re.search(r"reset_(pipe|sync)", instance) and "Q" in pins and "SCD" in pins:
                pipeline.append((instance, reference(scope, pins["Q"])))
        watched += sorted(reference(scope, net) for net in nets)
    if not watched:
        sys.exit("scan_bench: no reset pins found")
    if not storage:
        sys.exit("scan_bench: no flip-flops or latches found")

    # One delay file per storage cell type
    stem = os.path.splitext(options.output)[0]
    delay_files = {}
    for cell in sorted(set(cell for cell, _ in storage)):
        delay_files[cell] = "%s.%s.sdf" % (stem, cell)
        write_delay_file(delay_files[cell], cell, options.register_delay)

    count = max(chains) + 1
    longest = max(length for _, length in chains.values())
    cycles = longest + options.tail
    missing = [number for number in range(count) if number not in chains]
    if missing:
        sys.exit("scan_bench: chains %s are in no report" % missing)

    lines = []
    emit = lines.append
    emit("// Generated by tests/scan/scan_bench.py: scan shift testbench of %s" % options.top)
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit("  localparam int CHAINS = %d;" % count)
    emit("  localparam int CYCLES = %d;" % cycles)
    emit("  localparam int WATCHED = %d;" % len(watched))
    emit("  localparam int PIPELINE = %d;" % max(len(pipeline), 1))
    emit("  localparam bit CHECK_PIPELINE = %d;" % (1 if pipeline else 0))
    emit("")
    for direction, name, high in ports:
        width = "[%d:0] " % high if high is not None else ""
        emit("  %s %s%s;" % ("logic" if direction == "input" else "wire ", width, name))
    emit("")
    emit("  %s dut (" % options.top)
    emit(",\n".join("    .%s(%s)" % (name, name) for name in names))
    emit("  );")
    emit("")
    emit("  int          length [CHAINS];")
    emit("  bit          sent [CHAINS][CYCLES];")
    emit("  logic        seen [CHAINS][CYCLES + 1];")
    emit("  logic [WATCHED-1:0] reset_pin;")
    emit("  logic [PIPELINE-1:0] pipe_q;")
    emit("  bit   [PIPELINE-1:0] pipe_zero;")
    emit("  bit   [PIPELINE-1:0] pipe_one;")
    emit("  string       domain [CHAINS];")
    emit("")
    emit("  // Every reset and set pin of the netlists")
    for index, path in enumerate(watched):
        emit("  assign reset_pin[%d] = %s;" % (index, path))
    emit("")
    emit("  // Reset pipeline and synchronizer registers")
    for index, (_, path) in enumerate(pipeline):
        emit("  assign pipe_q[%d] = %s;" % (index, path))
    if not pipeline:
        emit("  assign pipe_q = '0;")
    emit("")
    emit("  function automatic string pipeline_name(int index);")
    emit("    case (index)")
    for index, (instance, _) in enumerate(pipeline):
        emit("      %d: return \"%s\";" % (index, instance.replace("\\", "")))
    emit("      default: return \"\";")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  function automatic string pin_name(int index);")
    emit("    case (index)")
    for index, path in enumerate(watched):
        emit("      %d: return \"%s\";" % (index, path.replace("\\", "").strip()))
    emit("      default: return \"\";")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  initial begin")
    for number in sorted(chains):
        emit("    length[%d] = %d;" % (number, chains[number][1]))
        emit("    domain[%d] = \"%s\";" % (number, chains[number][0]))
    emit("  end")
    emit("")
    # Icarus takes no wildcard or escaped instance names in an SDF file, and the netlist's names carry dots.
    # Each register is therefore annotated on its own, with its instance as the scope of its type's file.
    emit("  // Clock to output delay of every flip-flop and latch")
    emit("  initial begin")
    for cell, path in storage:
        emit('    $sdf_annotate("%s", %s);' % (delay_files[cell], path))
    emit("  end")
    emit("")
    emit("  task automatic clocks(logic value);")
    for port in clocks:
        emit("    %s = value;" % port)
    emit("  endtask")
    emit("")
    emit("  task automatic hold_inputs();")
    for direction, name, high in ports:
        if direction == "input" and name not in clocks and name != "scan_in":
            emit("    %s = %s;" % (name, holds.get(name, "'0")))
    emit("  endtask")
    emit("")
    emit('  `include "tests/scan/scan_shift.svh"')
    emit("")
    emit("endmodule")

    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    kinds = ", ".join("%d %s" % (sum(1 for kind, _ in storage if kind == cell), cell) for cell in delay_files)
    print("scan_bench: %d chains, longest %d, %d reset nets watched, %d reset pipeline registers" %
          (count, longest, len(watched), len(pipeline)))
    print("scan_bench: %g ns from clock to output on %s" % (options.register_delay, kinds))


if __name__ == "__main__":
    main()
