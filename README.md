# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros.

![Placed top level](runs/ete_top_place.png)

The design is not signed off. It is at its first placement on the designed floorplan: clock trees, routing, GDS and
the full sign-off run are open. The figures below come from commit a120e27 and the runs named in the table.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | placed slice WNS -0.026 ns, top -0.454 ns (before the counter fix) | slice-05, top-02 |
| APB clock, asynchronous | 20 ns (50 MHz) | constrained, met at placement | top-02 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out | at most 14 cycles | 14 | bench `latency` |
| Utilization of the strip | 53% | 56.4% | top-02 |
| Channels between slices | at most 40 um | 39.36 um | top-02 |
| Cells per slice (estimate) | about 17,000 | 23,964 placed at `OUT_FIFO_DEPTH` 4 | slice-05 |
| Cells of the top's own logic (estimate) | about 14,000 | 20,448 placed | top-02 |
| Static IR drop per rail | 3% (1.5% per level) | not yet analysed | |
| Layers | Metal1 to TopMetal1, no TopMetal2 | held by the floorplan check | slice-05, top-02 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lock, design, bench and mutants pass; layout not yet built | |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate; the placed counts
above are from depth 4 and are being rebuilt.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of `ete_top` and `ete_slice`, one module per file; `rtl/ihp/` and `rtl/sky130/` hold each kit's wrappers of SRAM, clock gate and synchronizers |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library per level (floorplan, macros, pins, grid, scan, clock, route) driven by the Makefile through OpenROAD-flow-scripts |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's sign-off command `signoff`, which judges
the work; only its SIGNOFF PASS counts as signed off.

## Use

    make ci                 # the test command: what CI runs
    make slice-place        # the slice through placement
    make slice-views        # the slice's LEF and Liberty for the top
    make top-place          # the top through placement
    make bench              # every testbench run

`build/` receives every result; it is not committed.
