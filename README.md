# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level at the outline of RTL freeze: membership banks at the west, the spine along the north edge, four slices (run top-27)](runs/ete_top_6_final.png)

**The design is not signed off.** `make signoff` ran from a clean checkout of commit 7f7c508 with an empty build
folder (runs slice-34 and top-27). The slice is signed off: `signoff run` gives SIGNOFF PASS for `ete_slice` with all
29 of its checks (28 in the run that recorded its figures, at the same commit on the same build). The top is not. It
passes setup (+0.424 ns), hold (+0.052 ns), clock slew (81 ps against 150 ps), port skew, DRC, LVS, IR drop, antennas,
macros, crossings, equivalence and the function checks, and misses one electrical limit: one register output drives
305.5 fF against its 300 fF at the slow corner. Its `goals` check cannot pass as locked: the aspect-ratio goal names a
figure (`width_um`) that sign-off does not measure. Of our own checks, the strict antenna deck, the strip check, scan
shift, four-state, both port checks and every failing case pass; flat timing misses setup by 0.120 ns on one path into
a slice in the functional mode at the slow corner. Every open item is in `signoff/pending` and below. Figures come from
the runs that the tables name (`runs/runs.csv`); the records in `runs/` give the commits.

**RTL freeze.** The RTL is frozen at commit 21349dd, with the slice's RTL at ee63745. Any later change to `rtl/`
needs a reason from a report, a review or a failing test. The layouts use the outline that the specification derives
at RTL freeze (Floorplan, Die outline at RTL freeze): 6497 um by 1480 um, with slices of 1148.48 um by 1320 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: +0.037 ns; top: +0.424 ns | slice-34, top-27 |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: +0.024 ns; top: +0.052 ns | slice-34, top-27 |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met; every crossing passes | top-27 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload` |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency` |
| Outline | strip of about 4.5:1; 9.40 to 9.85 mm2 | 6497 um by 1480 um (4.39:1), 9.616 mm2 | top-27 |
| Utilization of the strip | 53% | 54.0% of the 9.425 mm2 core | strip check, slice-34 and top-27 |
| Channels between slices | at most 40 um | 39.04 to 39.52 um (slices on the site grid) | strip check, top-27 |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS | strip check, slice-34 and top-27 |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.12% VDD, 0.08% VSS; top: 1.33% VDD, 1.14% VSS, fed only at the assumed TopMetal2 crossings | slice-34, top-27 |
| Clock slew at the typical corner | 150 ps | slice: 113 ps; top: 81 ps | slice-34, top-27 |
| Electrical limits (slew, capacitance, fanout) | Liberty's and the SDC's | slice: met; top: one register output at 305.5 fF against 300 fF (slow corner), all else met | slice-34, top-27 |
| Cells per slice (estimate) | about 17,000 | 22,395 placed | slice-34 |
| All placed cells (estimate) | about 82,000 | 115,266 placed (25,686 in the top, 4 x 22,395) | strip check, top-27 |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels; every planted fault found | `make port-equiv`, clean checkout at 7f7c508 |
| Port check 2: same output streams and cycles | identical | identical: 1,852 `bm` and 2,315 `mac` beats per slice, the last in cycle 3,646 | `make port-sim`, clean checkout at 7f7c508 |
| Antennas across the slices' edge (the kit's deck made stricter) | no ratio over 220 | none over 200 | `make antenna-strict`, top-27 |
| Flat timing across the levels | no negative slack | shift mode and the fast corner met; functional mode at the slow corner -0.120 ns on one path into a slice | flat timing, slice-34 and top-27 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (29 checks); top: not signed off (28 passed; electrical and goals open) | slice-34, top-27 |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate. The cell counts
stay above the estimates, and `runs/cells-01-growth.rst` says why: synthesis gives 81,851 cells, and the design-rule
repair under the Liberty's fanout limit of 8, the clock trees, port buffers, tie cells and hold buffers add the rest;
the logic itself never grows. The slice has 4,983 registers against the 4,400 planned.

## What is open

- Top capacitance at the slow corner: `u_bank_arbiter/g_bank[6].read_data[11]` (`sdfrbpq_1`, limit 300 fF) drives
  305.5 fF, a net that runs 620 um east to two gates of the read multiplexer (top-27). The last repair's design-rule
  repair reported a capacitance violation in both of its rounds and left this net as it was. The fix is written on the
  branch `next` (`runs/top-12-eco-rounds.rst`): cells over their limit on the last repair's extraction get the next
  drive strength (here `sdfrbpq_2`, 600 fF). Top-22 met every electrical limit.
- Flat timing, functional mode at the slow corner: -0.120 ns from `bm3_bytes[1]` to `u_slice3/u_flow.bm_ready`. The
  last repair's second round put a delay cell in front of the slice's pin for hold; the pin carries 0.223 pF (the
  slice's own wire to its input buffer), the cell drove it at 1.161 ns of slew, and the slice's view gives each input
  one setup figure whatever its slew, so sign-off at the top passed the path. On `next`, such cells get a `buf_4`
  after them in front of a slice's or a macro's pin.
- Goals: the locked aspect-ratio goal reads `width_um / height_um`, which sign-off does not measure (it measures
  `die_width_um` and `die_height_um`), so the goal errors. The die is 4.39:1, inside 4.2 to 4.8. The limit's formula
  needs the `die_` prefix; it stays in `signoff/pending`, and with it the top cannot reach SIGNOFF PASS.
- The clean checkout's `make signoff` printed MAKE SIGNOFF FAIL (`runs/top-27-make-signoff.txt`). Besides the two open
  items above, its `signoff-top` item failed because `signoff/pending` still listed the top's clock slew, which now
  passes; the list was brought up to date and `signoff run --record` ran again at both levels on the same build with
  nothing rebuilt (`runs/top-27-signoff.txt`).
- The branch `next` holds the fixes for the two misses (`runs/top-12-eco-rounds.rst`). On trial run top-28, a third
  round of the last repair on top-27's routed database with the capacitance fix, sign-off's slack, clocks and
  electrical groups passed (setup +0.378 ns, hold +0.050 ns). On trial run top-29, both rounds with both fixes from
  the same database, flat timing passed in both modes at both corners, but the output read 303.6 fF, since neither
  round saw it over its limit before routing. With the check at 5% more wire capacitance (trial top-30, commit d53c0f4
  on `next`), sign-off's slack, clocks and electrical groups passed (setup +0.691 ns, hold +0.050 ns, worst output
  286.2 fF) and flat timing passed in both modes at both corners. The full sign-off and the other own checks did not
  run on these trials, and the fixes have not run in a clean checkout yet.
- The slice's setup margin is +0.037 ns and its hold +0.024 ns.
- Clock dummy loads (about 1,950 cells over the strip) and over-sized repair serve no function and are not yet removed
  (`runs/cells-01-growth.rst`).
- Not run: the kit's extra DRC rules and density rules at the top (`extra_rules = false`, as a release of over
  10,000 cells runs it).
- The slices' pitch of 1187.84 um is not a whole number of 0.48 um sites, so slices 1 and 2 sit 0.16 um and
  0.32 um off the straps' phase; their straps still overlap the top's (specification, Die outline at RTL freeze).
- Release 1.0 has not been made: it needs SIGNOFF PASS at both levels. The locked goal would keep the top from
  SIGNOFF PASS even once everything else passes.

## Release

Release 1.0 has not been made, since the top is not signed off. What a release holds is in place and built by `make`
from this repository:

- the hand-off views of both levels, which `make views` (and `make signoff`) writes from the final databases into
  `build/views/`: routed GDS with the macros merged in, LEF abstract with antenna values on every signal pin, Liberty
  at the slow, typical and fast corners (each written in a session of its own), Verilog with and without supplies,
  SPEF at each corner, and SDC of the `func` and `shift` modes standing alone; none of them is committed;
- the integration notes (`doc/integration.rst`: outline and pins, power and the assumed TopMetal2 grid, clocks and
  resets, scan, port budgets and what sign-off left out) and the verification record (`doc/verification.rst`), both
  brought to the clean checkout at 7f7c508 (runs slice-34 and top-27);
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
