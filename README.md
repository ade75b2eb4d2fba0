# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level: membership banks at the west, the spine along the north edge, four slices (run top-10)](runs/ete_top_6_final.png)

**The design is not signed off.** Both levels now run from RTL to GDS, and `signoff run` has judged both. The
slice's whole run passes every check but setup slack, the SRAM pins' capacitance and slew, and the clock slew at the
typical corner (run slice-24). The top's run on its first final database passes placement, grid, routing, antenna,
equivalence, constraints and the function checks, and misses setup, hold, electrical limits, one crossing and its
edges against the routed slice, because it was built on the slice's clock-tree views (run top-10). Every open item
is in `signoff/pending`. The figures below come from commit be73712 and the runs that the table names
(`runs/runs.csv`).

**RTL freeze.** The RTL is frozen at commit 21349dd. Any later change to `rtl/` needs a reason from a report, a
review or a failing test. The outline that 53% utilization gives is derived in the specification (Floorplan, Die
outline at RTL freeze): 6497 um by 1480 um, with slices of 1148.48 um by 1320 um. It is proposed and not yet built;
the layouts below still use 6200 um by 1400 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: -1.44 ns on 11 endpoints (sign-off, final); top: -0.565 ns on 7 endpoints (sign-off, final) | slice-24, top-10 |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: met (sign-off, final); top: -0.045 ns on 3 endpoints | slice-24, top-10 |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met in sign-off; crossings listed, one scan-chain fault | top-10 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency` |
| Outline | strip of about 4.5:1 | 6200 um by 1400 um (4.4:1); 6497 um by 1480 um proposed | top-10 |
| Utilization of the strip | 53% | 59.6% routed (open; the proposed outline gives 53.5%) | strip check, slice-23 and top-10 |
| Channels between slices | at most 40 um | 39.36 um | strip check |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS | strip check |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.12%; top: 0.74%, fed only at the 574 and 585 assumed TopMetal2 crossings | slice-24, top-10 |
| Cells per slice (estimate) | about 17,000 | 22,302 routed | slice-23 |
| Cells of the top's own logic (estimate) | about 14,000 | 23,980 routed | top-10 |
| All placed cells (estimate) | about 82,000 | 113,188 routed | strip check |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels (ABC dsec, wrappers cut out) | `make port-equiv` |
| Port check 2: same output streams and cycles | identical | identical (2,315 output beats per slice) | `make port-sim` |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | open at both levels; see `signoff/pending` | slice-24, top-10 |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate (at depth 4 the
placed slice had 23,964 cells). The cell counts stay above the estimates because the slice has 5,200 registers against
the 4,400 planned (the 16-entry hold buffer alone is 2,144), every IHP flop without a reset needs a tie cell, and scan
flops, the clock trees, hold buffers and repair buffers add the rest.

## What is open

- Setup in the slice's decision unit. The last repair sized the routed slice to +0.007 ns, but its placement is then
  routed again from global route, and the new route put 0.2 pF on a `nand2_1` in the build stage (-1.44 ns). The
  repair must keep the routed wires, or the path from the plan registers to `build_edit_q` must lose logic.
- The SRAM read-data pins of the west-facing way (up to 95 fF against 64 fF) and one address input's slew.
- Clock slew at the typical corner: 234 ps against 150 ps on four gated register-block clock pins in the slice, and
  369 ps on ten spine pins in the top (the taps' delay cells).
- The top: it must be placed and routed again on the routed slice's views (its wires touch the slice's inner metal
  at 15 places), its spine nets exceed 300 fF and 2.5 ns after routing, and the APB scan chain ends on a
  synchronizer's first stage (the stitcher is mended, not yet run). DRC of the merged layout had not finished when
  its run was stopped.
- Flat timing across the levels (sign-off's netlists and parasitics): no failing path crosses between the levels;
  hold misses by 0.029 ns on 4 endpoints at the fast corner, 2 of them from the ports into `u_slice0`.
- The scan shift simulation passes on the placed netlists. On the final slice netlist patterns came out 1 to 12
  cycles early; the likely cause is a simulation race behind the clock tree, not yet confirmed.
- `runs/signoff.csv` holds only the slice's recorded run; the top's first whole run was made without `--record`.
- `make signoff` has not yet run from a clean checkout. The figures come from a kept build folder, built stage by
  stage with the same make targets, except that the top's GDS merge and the views of the slice before its last
  repair were run by hand, and that the top was built on the slice's clock-tree views.
- The proposed outline (above) is not built.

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
