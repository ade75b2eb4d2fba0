# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level: membership banks at the west, the spine along the north edge, four slices (run top-11)](runs/ete_top_6_final.png)

**The design is not signed off.** `make signoff` has run from a clean checkout (commit 99e3a38, runs slice-27 and
top-11): both levels reach GDS, and `signoff run` judged both. The top passes DRC (the kit's main rules), LVS,
macros, crossings, IR drop, equivalence and the function checks, and both levels end SIGNOFF OPEN. The flow at
commits 836745d to 75e42d3, run in kept build folders, then brought the slice to one setup miss of 0.023 ns (run
slice-29) and the top to 0.137 ns on 3 endpoints with hold met (run top-13), both still SIGNOFF OPEN. Every open item is in
`signoff/pending` and below. Figures come from the runs that the table names (`runs/runs.csv`), made at commit
99e3a38 (slice-27, top-11), 836745d (slice-26, top-12), 2087108 (top-13, built on slice-26) and 75e42d3
(slice-29).

**RTL freeze.** The RTL is frozen at commit 21349dd. Any later change to `rtl/` needs a reason from a report, a
review or a failing test. The outline that 53% utilization gives is derived in the specification (Floorplan, Die
outline at RTL freeze): 6497 um by 1480 um, with slices of 1148.48 um by 1320 um. It is proposed and not yet built;
the layouts below still use 6200 um by 1400 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: -0.023 ns on 1 endpoint; top: -0.137 ns on 3 endpoints (clean checkout: -1.44 ns on 11, -0.383 ns on 22) | slice-29, top-13 (slice-27, top-11) |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: met; top: met (clean checkout: -0.134 ns on 11) | slice-29, top-13 (top-11) |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met; every crossing passes | top-11, top-13 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency` |
| Outline | strip of about 4.5:1 | 6200 um by 1400 um (4.4:1); 6497 um by 1480 um proposed | top-12 |
| Utilization of the strip | 53% | 60.6% routed (59.7% in the clean checkout); the proposed outline gives 53.5% | strip check, slice-26 and top-12 |
| Channels between slices | at most 40 um | 39.36 um | strip check |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS | strip check |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.12%; top: 0.74%, fed only at the 574 and 585 assumed TopMetal2 crossings | slice-26, top-11 |
| Cells per slice (estimate) | about 17,000 | 22,984 routed | slice-26 (slice-29 not counted) |
| Cells of the top's own logic (estimate) | about 14,000 | 24,959 routed | top-12 |
| All placed cells (estimate) | about 82,000 | 116,895 routed | strip check |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels (ABC dsec, wrappers cut out) | `make port-equiv` |
| Port check 2: same output streams and cycles | identical | identical (2,315 output beats per slice) | `make port-sim` |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | SIGNOFF OPEN at both levels; see `signoff/pending` | slice-29, top-13, slice-27, top-11 |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate (at depth 4 the
placed slice had 23,964 cells). The cell counts stay above the estimates because the slice has 5,200 registers against
the 4,400 planned (the 16-entry hold buffer alone is 2,144), every IHP flop without a reset needs a tie cell, and scan
flops, the clock trees, hold buffers and repair buffers add the rest.

## What is open

- Setup. The slice misses by 0.023 ns in its decision logic (`plan_source_q[2]` to `build_edit_q[1]`), and the
  top by 0.137 ns from `u_core_bridge.cmd_addr[12]` to `u_spine.cfg_sel[3]`. The decision logic (the port's
  remap select, four levels of `buf_1` fanout) read 0.8 to 1.0 ns worse once routed than before, so it passes
  or misses on the last repair's margin; the clean checkout of the earlier flow reads -1.44 ns there.
- Clock slew at the typical corner at the top: 731 ps against 150 ps on 20 spine register pins (top-13). Splitting
  those wires after the taps' balancing (top-12) fixed it but left the slices' registers up to 1.04 ns late; the
  wires must be split before the balancing, but a first trial of that (top-14) raised the taps' target and read
  -1.995 ns before routing, and was stopped.
- Slice clock slew at the typical corner: 253 ps against 150 ps on 5 registers of one gated register block whose
  far registers hang on one long leaf wire (slice-29). Splitting such wires after the tree (slice-26) met the slew
  but put 18 port registers up to 0.666 ns from their mean (limit 0.5 ns); the tree builder with a 100 um
  cluster diameter and balanced levels meets port skew but does not reach that wire.
- Electrical limits at the top: 6 pins over 300 fF (321 fF) and 4 over 2.5 ns of slew (3.0 ns). One SRAM data
  input of the slice's west-facing way at 0.612 ns of slew against 0.595 ns.
- Utilization: 60.6% of the strip, outside the strip check's band of 48 to 60%. The proposed outline (53.5%) is
  not built.
- `levels` stays open while the slice is open.
- Flat timing across the levels (sign-off's netlists and parasitics of slice-26 and top-13): setup -0.137 ns on
  3 paths inside the top; hold passes; the slices' registers sit within 0.2 ns of the top's mean clock arrival.
  Slice-29 has not been through flat timing or a top built on it.
- Not run: the kit's extra DRC rules and density rules at the top (`extra_rules = false`, as a release of over
  10,000 cells runs it), and antenna ratios across the slice's edge, since its abstract has no antenna values.
- The clean checkout's `make signoff` reported FAIL for two reasons that were then mended on the same build: the
  top's pending list still named four items that now pass, and `port-equiv` lacked a prerequisite (fixed at
  6ae90da; it then passed). Its scan shift read the placed netlists; the bench now runs on the final ones and
  passes there at both levels. Runs slice-26, slice-29, top-12 and top-13 were built in kept build folders, not
  from a clean checkout, and no top has yet been built on slice-29.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of `ete_top` and `ete_slice`, one module per file; `rtl/ihp/` and `rtl/sky130/` hold each kit's SRAM, clock-gate and synchronizer wrappers |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `sdc/` | constraints by level and mode (`func`, `shift`), and the sky130 reference's |
| `flow/` | the Tcl flow library of each level (floorplan, macros, pins, grid, scan, clock, route) driven by the Makefile through OpenROAD-flow-scripts; `flow/sky130/` the reference synthesis and port checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions that sign-off reads |
| `scripts/`, `tests/` | own checks (floorplan, strip, flat timing, strict antenna deck, four-state and scan shift simulations, hand-off views) and their failing cases |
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
    make signoff            # every level to GDS, signoff at both levels, the hand-off views and the own checks
    make views              # hand-off views of both levels from the final databases (build/views)
    make antenna-strict     # the kit's antenna deck, made stricter, on the top's GDS

`build/` receives every result and is not committed.
