# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level at the outline of RTL freeze: membership banks at the west, the spine along the north edge, four slices (run top-19)](runs/ete_top_6_final.png)

**The design is not signed off.** The slice is: at the outline of RTL freeze, `signoff run` gives SIGNOFF PASS for
`ete_slice` with all 28 of its checks, on the clean checkout's build (run slice-31, `signoff run --record` at commit
3e00792) and on run slice-30. The top is not: on the same build it ends SIGNOFF OPEN with 26 checks passed and slack, clocks, electrical and goals open (run top-19, `runs/top-19-signoff.txt`). `make signoff` ran from a clean checkout: the slice was built at commit fa09ab4 from an
empty build folder, and the top, whose flow changed after it, at commit df6e5bb in the same folder, where make kept
the slice since none of its inputs had changed (runs slice-31 and top-19). The top passes DRC, LVS, IR drop,
antennas, macros, crossings, equivalence and the function checks, and misses setup by 0.280 ns on one path, clock
slew at the typical corner on 30 pins of the bank arbiter, and three electrical limits. Every open item is in
`signoff/pending` and below. Figures come from the runs that the tables name (`runs/runs.csv`); the records in
`runs/` give the commits.

**RTL freeze.** The RTL is frozen at commit 21349dd, with the slice's RTL at ee63745. Any later change to `rtl/`
needs a reason from a report, a review or a failing test. The layouts use the outline that the specification derives
at RTL freeze (Floorplan, Die outline at RTL freeze): 6497 um by 1480 um, with slices of 1148.48 um by 1320 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: +0.130 ns; top: -0.280 ns on 1 endpoint | slice-30, top-19 |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: +0.036 ns; top: +0.008 ns | slice-30, top-19 |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met; every crossing passes | top-19 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency` |
| Outline | strip of about 4.5:1; 9.40 to 9.85 mm2 | 6497 um by 1480 um (4.39:1), 9.616 mm2 | top-19 |
| Utilization of the strip | 53% | 53.9% of the 9.425 mm2 core | strip check, slice-31 and top-19 |
| Channels between slices | at most 40 um | 39.04 to 39.52 um (slices on the site grid) | strip check, top-19 |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS | strip check |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.12% VDD, 0.08% VSS; top: 1.33% VDD, 1.14% VSS, fed only at the assumed TopMetal2 crossings | slice-30, top-19 |
| Clock slew at the typical corner | 150 ps | slice: 122 ps; top: 583 ps on 30 pins | slice-30, top-19 |
| Cells per slice (estimate) | about 17,000 | 22,400 placed | slice-30 |
| All placed cells (estimate) | about 82,000 | 114,846 placed (25,246 in the top, 4 x 22,400) | strip check, top-19 |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels | `make port-equiv`, clean checkout |
| Port check 2: same output streams and cycles | identical | identical | `make port-sim`, clean checkout |
| Antennas across the slices' edge (the kit's deck made stricter) | no ratio over 220 | none over 220; one at 201.2 | `make antenna-strict`, top-19 |
| Flat timing across the levels | no negative slack | func slow setup -0.280 ns on 1 endpoint inside the top; hold met at both corners | flat timing, slice-31 and top-19 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 checks); top: SIGNOFF OPEN (26 passed; slack, clocks, electrical, goals open) | slice-31, top-19 |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate. The cell counts
stay above the estimates, and `runs/cells-01-growth.rst` says why: synthesis gives 81,851 cells, and the design-rule
repair under the Liberty's fanout limit of 8, the clock trees, port buffers, tie cells and hold buffers add the rest;
the logic itself never grows. The slice has 4,983 registers against the 4,400 planned.

## What is open

- Top setup: -0.280 ns on one path in the west block, from `u_regs.table_addr[11]` through a fanout tree of
  `buf_1` and `buf_2` cells that drive up to 349 fF at 1.1 ns of slew (top-19). The last repair may only resize
  within a footprint, and the tree was built at placement.
- Top clock slew at the typical corner: 583 ps against 150 ps on 30 register clock pins of the bank arbiter
  (top-19). The spine's 731 ps of top-13 is gone with the tree builder's 100 um clusters.
- Top electrical limits: 393 fF and 334 fF on two register outputs (limit 300 fF) and one pin at 2.508 ns of slew
  against 2.507 ns (top-19).
- Goals: the locked aspect-ratio goal reads `width_um / height_um`, which sign-off does not measure (it measures
  `die_width_um` and `die_height_um`), so the goal errors. The die is 4.39:1, inside 4.2 to 4.8. The limit's formula
  needs the `die_` prefix; it stays in `signoff/pending`.
- The clean checkout's `make signoff` printed MAKE SIGNOFF FAIL (`runs/top-19-make-signoff.txt`). Besides the top's
  open items, three failures were the project's own and were mended afterwards on the same build with nothing
  rebuilt: both levels' records of figures still held the old outline's (the slice then failed only `record`, and
  the top's `levels` failed on the slice's verdict), and the strict antenna check wrote no report because of a
  relative path. `runs/top-10-clean-freeze.rst` gives the runs that followed.
- Clock dummy loads (1,957 cells over the strip) and over-sized repair serve no function and are not yet removed
  (`runs/cells-01-growth.rst`).
- Not run: the kit's extra DRC rules and density rules at the top (`extra_rules = false`, as a release of over
  10,000 cells runs it).
- The slices' pitch of 1187.84 um is not a whole number of 0.48 um sites, so slices 1 and 2 sit 0.16 um and
  0.32 um off the straps' phase; their straps still overlap the top's (specification, Die outline at RTL freeze).
- Release 1.0 has not been made: it needs SIGNOFF PASS at both levels.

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
