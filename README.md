# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level at the outline of RTL freeze: membership banks at the west, the spine along the north edge, four slices (run top-38)](runs/ete_top_6_final.png)

**The design is not signed off.** `make signoff` ran from a clean checkout of commit db71886 with an empty build
folder (runs slice-41 and top-38) and printed MAKE SIGNOFF OPEN: every item passed but the top's sign-off, which is
open only on the locked goal. The slice is signed off: `signoff run` gives SIGNOFF PASS for `ete_slice` with all 29
of its checks, and `signoff run --release` on that build gives SIGNOFF PASS as well. The top passes every check of
`signoff run` but one: setup (+0.191 ns), hold (+0.044 ns), clock slew (64 ps against 150 ps), port skew (0.319 ns),
every electrical limit, DRC, LVS, IR drop, antennas, macros, crossings,
equivalence, levels, the function checks and `record` (the run's figures against those in `runs/signoff.csv`). Its
`goals` check cannot pass as locked: the aspect-ratio goal names a figure (`width_um`) that sign-off does not
measure, so the top ends SIGNOFF OPEN and not SIGNOFF PASS. Every one of our own checks passed in that run: flat
timing across both levels in both modes at both corners, the strict antenna deck, the strip check, scan shift,
four-state, both port checks and every failing case (`runs/top-38-make-signoff.txt`). Every open item is in
`signoff/pending` and below. Figures come from the runs that the tables name (`runs/runs.csv`); the records in
`runs/` give the commits. The commits after db71886 change only documents and run records.

**RTL freeze.** The RTL is frozen at commit 21349dd, with the slice's RTL at ee63745. Any later change to `rtl/`
needs a reason from a report, a review or a failing test. The layouts use the outline that the specification derives
at RTL freeze (Floorplan, Die outline at RTL freeze): 6497 um by 1480 um, with slices of 1148.48 um by 1320 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: +0.024 ns; top: +0.191 ns | slice-41, top-38 |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: +0.047 ns; top: +0.044 ns | slice-41, top-38 |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met; every crossing passes | top-38 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency` |
| Outline | strip of about 4.5:1; 9.40 to 9.85 mm2 | 6497 um by 1480 um (4.39:1), 9.616 mm2 | top-38 |
| Utilization of the strip | 53% | 53.9% of the 9.425 mm2 core | strip check, slice-41 and top-38 |
| Channels between slices | at most 40 um | 39.04 to 39.52 um (slices on the site grid) | strip check, top-38 |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS | strip check, slice-41 and top-38 |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.12% VDD, 0.09% VSS; top: 1.33% VDD, 1.14% VSS, fed only at the assumed TopMetal2 crossings | slice-41, top-38 |
| Clock slew at the typical corner | 150 ps | slice: 97 ps; top: 64 ps | slice-41, top-38 |
| Electrical limits (slew, capacitance, fanout) | Liberty's and the SDC's | met at both levels (the top's worst capacitance as sign-off reports it: 25.8 fF of 64 fF at a bank's data output) | slice-41, top-38 |
| Cells per slice (estimate) | about 17,000 | 21,935 placed | slice-41 |
| All placed cells (estimate) | about 82,000 | 113,468 placed (25,728 in the top, 4 x 21,935) | top-38 |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels; every planted fault found | `make port-equiv`, clean checkout at db71886 |
| Port check 2: same output streams and cycles | identical | identical: 1,852 `bm` and 2,315 `mac` beats per slice, the last in cycle 3,646 | `make port-sim`, clean checkout at db71886 |
| Antennas across the slices' edge (the kit's deck made stricter) | no ratio over 220 | none over 220; four inputs inside the slices' translation macros at 200.1 | `make antenna-strict`, top-38 |
| Flat timing across the levels | no negative slack | met in both modes at both corners (setup +0.191 ns, hold +0.047 ns) | flat timing, slice-41 and top-38 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (29 checks); top: SIGNOFF OPEN (every check passed but `goals`, which the locked formula keeps from being read) | slice-41, top-38 |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate. The cell counts
stay above the estimates, and `runs/cells-01-growth.rst` says why: synthesis gives 81,851 cells, and the design-rule
repair under the Liberty's fanout limit of 8, the clock trees, port buffers, tie cells, antenna diodes and hold
buffers add the rest; the logic itself never grows. In run top-38 the strip's 113,468 placed cells are 76,154
registers, clock gates and logic cells, 18,869 design-rule repair buffers, 9,381 clock-network cells (no dummy
loads; 145 of them the taps' delay cells), 3,113 port buffers, 2,548 tie cells, 1,703 antenna diodes, 1,618 hold
buffers, 62 setup repair buffers and 20 other cells (among them 12 delay cells and 3 pin buffers of the last
repair's second round and the antenna split's buffer), counted by `flow/common/cell_classes.tcl` on the final
databases.
The slice has 4,983 registers against the 4,400 planned.

## What is open

- Goals: the locked aspect-ratio goal reads `width_um / height_um`, which sign-off does not measure (it measures
  `die_width_um` and `die_height_um`), so the goal errors. The die is 4.39:1, inside 4.2 to 4.8. The limit's formula
  needs the `die_` prefix; it stays in `signoff/pending`, and with it the top cannot reach SIGNOFF PASS.
- The clock trees carry no dummy loads since commit db6b7b1 (`-dont_use_dummy_load` at both levels), and a
  protection diode stands within 50 um of each slice input since commit 2664ba8. With dummy loads, a clean checkout of
  6e98e08 (runs slice-38 and top-34, byte for byte the layouts of slice-35 and top-31) also printed MAKE SIGNOFF
  OPEN, open only on the goal, with 115,287 placed cells against 113,468 now and top setup of +0.691 ns
  (`runs/top-34-make-signoff.txt`).
- Since commit db71886 the top's taps are balanced twice: after the tree on placement estimates, and again on the
  extraction in the first round of the last repair (`flow/ete_top/eco_clock_balance.tcl`). In the clean checkout
  (run top-38) the four slices' clock pins arrive 0.042 ns apart at the slow corner, against 0.227 ns in top-35
  (0.094 ns at the fast corner), and the mean arrival at the top's registers is 4.52 ns against 4.32 ns; port skew is
  0.319 ns of 0.5 ns. An antenna violation that three rounds of diodes leave is split by a buffer halfway along its
  long wire and the diodes' rounds run again (`flow/common/antenna_split.tcl`); in top-38 this took one buffer and
  one diode on the scan net that broke the rule in top-36 (`runs/top-13-tap-balance.rst`).
- The top's setup margin (+0.191 ns) is 0.50 ns below that of top-31: the first round of the last repair reached
  +0.372 ns before routing and +0.200 ns after it, and the second round ended at +0.191 ns
  (`runs/top-38-make-signoff.txt`); which paths moved when the changed nets were routed again has not been read
  (`runs/top-12-eco-rounds.rst`). The main line still takes these trees, since the dummy loads serve no function and
  the diode at each slice input mends a fault that top-31 passed only because its repair had buffered those nets
  differently (`runs/cells-01-growth.rst`).
- Over-sized repair (hold buffers with slack to spare, port buffers behind hold buffers, design-rule buffers whose
  driver could take their loads) is not removed (`runs/cells-01-growth.rst`).
- The slice's setup margin is +0.024 ns at the slow corner (its hold +0.047 ns).
- Not run in `make signoff`: the kit's extra DRC rules and density rules at the top (`extra_rules = false`, as a
  release of over 10,000 cells leaves them out). A trial with the extra rules on top-37's GDS (a copy of the top's
  configuration with `extra_rules = true` and `patience = 12`, not committed; `--only drc`) passed: the main rules
  and all six parts of the extra rules ended with no marker, the latch-up part (LU.c) after 4 hours 16 minutes and
  the whole check after 4 hours 22 minutes (`runs/top-37-extra-drc.txt`). Top-38's own GDS has not been run with
  them; it holds three protection diodes fewer than top-37's, and some of its routes differ.
- The slices' pitch of 1187.84 um is not a whole number of 0.48 um sites, so slices 1 and 2 sit 0.16 um and
  0.32 um off the straps' phase; their straps still overlap the top's (specification, Die outline at RTL freeze).
- Release 1.0 has not been made: it needs SIGNOFF PASS at both levels, and the locked goal keeps the top from it.

## Release

Release 1.0 has not been made, since the top is not signed off. On the build of the clean checkout at db71886,
`signoff run --release` gives SIGNOFF PASS for the slice (`runs/slice-41-release.txt`) and SIGNOFF FAIL for the top,
whose 30 other checks pass and whose goals check errors on the locked formula, which a release may not leave open
(`runs/top-38-release.txt`); both port checks passed in that checkout. What a release holds is in place and built by
`make` from this repository:

- the hand-off views of both levels, which `make views` (and `make signoff`) writes from the final databases into
  `build/views/`: routed GDS with the macros merged in, LEF abstract with antenna values on every signal pin, Liberty
  at the slow, typical and fast corners (each written in a session of its own), Verilog with and without supplies,
  SPEF at each corner, and SDC of the `func` and `shift` modes standing alone; none of them is committed;
- the integration notes (`doc/integration.rst`: outline and pins, power and the assumed TopMetal2 grid, clocks and
  resets, scan, port budgets and what sign-off left out) and the verification record (`doc/verification.rst`), both
  brought to the clean checkout at db71886 (runs slice-41 and top-38);
- the known open items, listed above and in `signoff/pending`.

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
