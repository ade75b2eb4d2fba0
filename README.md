# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level at the outline of RTL freeze: membership banks at the west, the spine along the north edge, four slices (run top-22)](runs/ete_top_6_final.png)

**The design is not signed off.** `make signoff` ran from a clean checkout of commit fa7309d with an empty build
folder (runs slice-33 and top-22). The slice is signed off: `signoff run` gives SIGNOFF PASS for `ete_slice` with all
29 of its checks. The top is not: it passes setup (+0.438 ns), hold (+0.029 ns), every electrical limit, DRC, LVS, IR
drop, antennas, macros, crossings, equivalence and the function checks, and misses clock slew at the typical corner on
7 register clock pins under membership bank 6 (420 ps against 150 ps). Its `goals` check cannot pass as locked: the
aspect-ratio goal names a figure (`width_um`) that sign-off does not measure. The strict antenna deck, one of our own
checks, finds one gate input over its ratio. Every open item is in `signoff/pending` and below. Figures come from the
runs that the tables name (`runs/runs.csv`); the records in `runs/` give the commits.

**RTL freeze.** The RTL is frozen at commit 21349dd, with the slice's RTL at ee63745. Any later change to `rtl/`
needs a reason from a report, a review or a failing test. The layouts use the outline that the specification derives
at RTL freeze (Floorplan, Die outline at RTL freeze): 6497 um by 1480 um, with slices of 1148.48 um by 1320 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: +0.037 ns; top: +0.438 ns | slice-33, top-22 |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: +0.024 ns; top: +0.029 ns | slice-33, top-22 |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met; every crossing passes | top-22 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency` |
| Outline | strip of about 4.5:1; 9.40 to 9.85 mm2 | 6497 um by 1480 um (4.39:1), 9.616 mm2 | top-22 |
| Utilization of the strip | 53% | 54.0% of the 9.425 mm2 core | strip check, slice-33 and top-22 |
| Channels between slices | at most 40 um | 39.04 to 39.52 um (slices on the site grid) | strip check, top-22 |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS | strip check, slice-33 and top-22 |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.12% VDD, 0.08% VSS; top: 1.33% VDD, 1.14% VSS, fed only at the assumed TopMetal2 crossings | slice-33, top-22 |
| Clock slew at the typical corner | 150 ps | slice: 113 ps; top: 420 ps on 7 pins | slice-33, top-22 |
| Electrical limits (slew, capacitance, fanout) | Liberty's and the SDC's | met at both levels | slice-33, top-22 |
| Cells per slice (estimate) | about 17,000 | 22,395 placed | slice-33 |
| All placed cells (estimate) | about 82,000 | 115,080 placed (25,500 in the top, 4 x 22,395) | strip check, top-22 |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels; 8,488 register clocks alike | `make port-equiv`, clean checkout |
| Port check 2: same output streams and cycles | identical | identical: 1,852 `bm` and 2,315 `mac` beats per slice, the last in cycle 3,646 | `make port-sim`, clean checkout |
| Antennas across the slices' edge (the kit's deck made stricter) | no ratio over 220 | one at 239.9 (a buffer inside the top that only a slice output drives); one at 219.4 | `make antenna-strict`, top-22 |
| Flat timing across the levels | no negative slack | met in both modes at both corners; worst setup +0.037 ns (inside a slice), worst hold +0.024 ns | flat timing, slice-33 and top-22 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (29 checks; 28 in the run that recorded its figures); top: SIGNOFF OPEN (28 passed; clocks and goals open) | slice-33, top-22 |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate. The cell counts
stay above the estimates, and `runs/cells-01-growth.rst` says why: synthesis gives 81,851 cells, and the design-rule
repair under the Liberty's fanout limit of 8, the clock trees, port buffers, tie cells and hold buffers add the rest;
the logic itself never grows. The slice has 4,983 registers against the 4,400 planned.

## What is open

- Top clock slew at the typical corner: 7 register clock pins of the spine's request clock sit under membership bank 6,
  on two leaf nets whose buffers the tree builder put in the channel above the bank, so their wires go round it
  (`u_spine.cfg_wdata[7]` 420 ps, `cfg_wdata[0]` 419 ps, five at 172 to 180 ps, against 150 ps; top-22). Placement
  estimates do not see the detour. The fix is written and on trial on the branch `next` (`runs/top-11-metal5-clock-split.rst`): loads that a
  macro separates from their driver get a buffer on their own side, and leaf buffers move to their registers; trial
  run top-23 with the second alone had no clock pin over 150 ps. Top-19 had 583 ps on 30 pins and top-21 203 ps on 5,
  each on a net round a bank.
- Hold at the slices' frame inputs is thin: +0.025 ns at the fast corner from `bm1_data[4]` in top-22. On trial run
  top-23, which fixed the clock slew by moving leaf buffers to their registers, 115 frame inputs missed hold by up to
  0.087 ns at the fast corner, since their budgets count from the mean clock arrival of the top's registers, which the
  moved buffers changed (`runs/top-11-metal5-clock-split.rst`).
- Goals: the locked aspect-ratio goal reads `width_um / height_um`, which sign-off does not measure (it measures
  `die_width_um` and `die_height_um`), so the goal errors. The die is 4.39:1, inside 4.2 to 4.8. The limit's formula
  needs the `die_` prefix; it stays in `signoff/pending`, and with it the top cannot reach SIGNOFF PASS.
- Strict antenna deck at the top: `wire8569`, a buffer that the repair at global route put on a net that only
  `u_slice2`'s output drives, has no diode, since the diodes beside the slices' loads were placed before it and the
  last repair's pass over them stops once any is in. Its input reads a ratio of 239.9 on Metal4 (220 may stand).
- The clean checkout's `make signoff` printed MAKE SIGNOFF FAIL (`runs/top-22-make-signoff.txt`). Its `signoff-top` item
  failed besides the open items because `signoff/pending` still listed slack and electrical, which now pass, and the
  record of figures held top-19's; both were brought up to date and `signoff run --record` ran again at both levels on
  the same build at commit 0f8f768 with nothing rebuilt (`runs/top-22-signoff.txt`). Its `antenna-strict` item failed
  as above.
- The slice's setup margin is +0.037 ns (slice-31 had +0.130 ns): the last repair now extracts the fast corner at the
  right factor and changed 50 cells where it changed 56, and the routed result moved. Hold is +0.024 ns.
- Clock dummy loads (about 1,950 cells over the strip) and over-sized repair serve no function and are not yet removed
  (`runs/cells-01-growth.rst`).
- Not run: the kit's extra DRC rules and density rules at the top (`extra_rules = false`, as a release of over
  10,000 cells runs it).
- The slices' pitch of 1187.84 um is not a whole number of 0.48 um sites, so slices 1 and 2 sit 0.16 um and
  0.32 um off the straps' phase; their straps still overlap the top's (specification, Die outline at RTL freeze).
- Release 1.0 has not been made: it needs SIGNOFF PASS at both levels. The top's clock slew is open, and the locked
  goal would keep the top from SIGNOFF PASS even once everything else passes.

## Release

Release 1.0 has not been made, since the top is not signed off. What a release holds is in place and built by `make`
from this repository:

- the hand-off views of both levels, which `make views` (and `make signoff`) writes from the final databases into
  `build/views/`: routed GDS with the macros merged in, LEF abstract with antenna values on every signal pin, Liberty
  at the slow, typical and fast corners (each written in a session of its own), Verilog with and without supplies,
  SPEF at each corner, and SDC of the `func` and `shift` modes standing alone; none of them is committed;
- the integration notes (`doc/integration.rst`: outline and pins, power and the assumed TopMetal2 grid, clocks and
  resets, scan, port budgets and what sign-off left out) and the verification record (`doc/verification.rst`), both
  brought to the clean checkout at fa7309d (runs slice-33 and top-22);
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
