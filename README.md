# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Placed top level: membership banks at the west, the spine along the north edge, four slices](runs/ete_top_3_place.png)

**The design is not signed off.** Both levels are placed on the designed floorplan. The slice has a clock tree, a global route
without overflow and a detailed route that reached no violations before antenna repair; its final re-route, the top's
clock tree and routing, GDS and the whole sign-off run are open. Every open item is listed in `signoff/pending`. The figures below come from commit 0c7b957 and the runs that
the table names (`runs/runs.csv`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: WNS -0.067 ns placed, -0.435 ns at global route; top: -0.123 ns placed | slice-14, slice-16, top-04 |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: -0.007 ns at global route | slice-16 |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | constrained with bounded crossings; met at placement | top-04 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency` |
| Outline | strip of about 4.5:1 | 6200 um by 1400 um (4.4:1) | top-05 |
| Utilization of the strip | 53% | 53.7% placed; 60.2% with the clock trees and repair buffers | top-04, strip check |
| Channels between slices | at most 40 um | 39.36 um | top-04 |
| Layers | Metal1 to TopMetal1, no TopMetal2 | held by the floorplan check; no GDS yet for the TopMetal2 check | slice-14, top-04 |
| Static IR drop per rail | 3% (1.5% per level) | not yet analysed | |
| Cells per slice (estimate) | about 17,000 | 19,108 placed, 21,816 at global route | slice-14, slice-16 |
| Cells of the top's own logic (estimate) | about 14,000 | 18,347 placed | top-04 |
| All placed cells (estimate) | about 82,000 | 109,531 at the clock tree | strip check |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved (ABC dsec, wrappers cut out) | `make port-equiv` |
| Port check 2: same output streams and cycles | identical | identical (2,315 output beats per slice) | `make port-sim` |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass at both levels, and the slice's synthesized netlist passes gate simulation; the layout checks are open | |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate (at depth 4 the
placed slice had 23,964 cells). The cell counts stay above the estimates because the slice has 5,200 registers against
the 4,400 planned (the 16-entry hold buffer alone is 2,144), every IHP flop without a reset needs a tie cell, and scan
flops, the clock tree and repair buffers add the rest.

## What is open

- The slice's re-route after antenna repair (stopped at 78 violations), fill, GDS and views from its routed database.
- The top's clock tree (latency from 2.68 to 6.75 ns: it needs its own trunk along the spine) and its routing.
- Setup after the slice's clock tree (-0.435 ns at global route), bound by `mbr_rsp_valid` into the decision queue's
  clock-gate enables.
- `signoff run` at both levels on routed databases, static IR drop with the chip's TopMetal2 crossings as sources
  (doc/integration.rst), DRC and LVS.
- The die outline for 53% utilization once the routed areas are known, and RTL freeze.
- The sky130 equivalence was run on synthesis netlists of both kits, not on the IHP flow's final netlist.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of `ete_top` and `ete_slice`, one module per file; `rtl/ihp/` and `rtl/sky130/` hold each kit's SRAM, clock-gate and synchronizer wrappers |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `sdc/` | constraints by level and mode (`func`, `shift`), and the sky130 reference's |
| `flow/` | the Tcl flow library of each level (floorplan, macros, pins, grid, scan, clock, route) driven by the Makefile through OpenROAD-flow-scripts; `flow/sky130/` the reference synthesis and port checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions that sign-off reads |
| `scripts/`, `tests/` | own checks (floorplan, strip, flat timing, four-state and scan shift simulations) and their failing cases |
| `doc/` | specification, interface, design review, verification, integration notes, port to sky130 |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, ABC, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 and sky130 kits in `$PDK_ROOT`, and the machine's sign-off command `signoff`,
which judges the work; only its SIGNOFF PASS counts as signed off.

## Use

    make ci                 # the test command, as CI runs it
    make bench              # every testbench run
    make slice-place        # the slice through placement (slice-final to GDS)
    make slice-views        # the slice's LEF and Liberty for the top
    make top-place          # the top through placement
    make signoff            # every level to GDS, signoff at both levels, and the own checks

`build/` receives every result and is not committed.
