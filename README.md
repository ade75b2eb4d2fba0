# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level of release 1.0: membership banks at the west, the spine along the north edge, four slices (run top-39)](runs/ete_top_6_final.png)

**Release 1.0 is signed off.** `make signoff` ran from a clean checkout of commit e2d3909 with an empty build folder
(NUM_CORES 8, runs slice-42 and top-39). It failed only on the top's `record` item, since `runs/signoff.csv` did
not yet hold the goal figure `aspect_ratio`; `signoff run --record` wrote it (commit 4862dee), and `make signoff`
at 4862dee on the same build, with no stage rebuilt, printed MAKE SIGNOFF PASS: `signoff run` gives SIGNOFF PASS at
`ete_slice` (29 checks) and at `ete_top` (31 checks), and every one of our own checks passed. `signoff run
--release` at 4862dee on that build gives SIGNOFF PASS at both levels (`runs/release-1.0.txt`). Every figure below
comes from that build unless its row names another; the commits after 4862dee change only documents and run records.

**Release 1.1 (power and area recovery) is in progress and not signed off.** Its flow is on `main` from commit
94b8370: the clock trees are built on `sg13g2_buf_16` and then sized by level and by each net's span, the
translation macros are clocked ahead of the tree's delay chain, and port buffers behind hold buffers are removed
(`runs/power-02-clock-plan.rst`). In run slice-44 (a fresh clone of 94b8370, empty build folder) the slice passes
every sign-off check but `record`, at 19.711 mW (23.877 mW in release 1.0), 499,067 um2 of standard cells
(544,585 um2), setup +0.405 ns and hold +0.051 ns; its figures are recorded in `runs/signoff.csv`. The top of that
run stopped on a tool crash in the second round of its last repair, fixed in commit 2b7a1a1; the figures below
are still release 1.0's until the top has been signed off.

## Targets and results

| Target | Specification | Measured | Run (release 1.0, commit 4862dee) |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: +0.024 ns; top: +0.191 ns | slice-42, top-39 |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: +0.047 ns; top: +0.044 ns | slice-42, top-39 |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met; every crossing passes | top-39 |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps | bench `workload`, top-39 |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 | bench `latency`, top-39 |
| Outline | strip of about 4.5:1; 9.40 to 9.85 mm2 | 6497 um by 1480 um (4.39:1), 9.616 mm2 | top-39 |
| Utilization of the strip | 53% | 53.9% of the 9.425 mm2 core | strip check, slice-42 and top-39 |
| Channels between slices | at most 40 um | 39.04 to 39.52 um (slices on the site grid) | strip check, top-39 |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS | strip check, slice-42 and top-39 |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.12% VDD, 0.09% VSS; top: 1.33% VDD, 1.14% VSS, fed only at the assumed TopMetal2 crossings | slice-42, top-39 |
| Clock slew at the typical corner | 150 ps | slice: 97 ps; top: 64 ps | slice-42, top-39 |
| Port skew at the top | 0.5 ns | 0.319 ns | top-39 |
| Electrical limits (slew, capacitance, fanout) | Liberty's and the SDC's | met at both levels (the top's worst capacitance as sign-off reports it: 25.8 fF of 64 fF at a bank's data output) | slice-42, top-39 |
| Cells per slice (estimate) | about 17,000 | 15,988 synthesized, 21,935 placed | slice-42 |
| All placed cells (estimate) | about 82,000 | 81,851 synthesized, 113,468 placed (25,728 in the top, 4 x 21,935) | top-39 |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels; every planted fault found | `make port-equiv`, release run |
| Port check 2: same output streams and cycles | identical | identical: 1,852 `bm` and 2,315 `mac` beats per slice, the last in cycle 3,646 | `make port-sim`, release run |
| Antennas across the slices' edge (the kit's deck made stricter) | no ratio over 220 | none over 220; four inputs inside the slices' translation macros at 200.1 | `make antenna-strict`, top-39 |
| Flat timing across the levels | no negative slack | met in both modes at both corners (setup +0.191 ns, hold +0.047 ns) | flat timing, slice-42 and top-39 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels; `--release` passes at both | slice-42, top-39 |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate. Synthesis meets
the estimate, and the placed count is 39% higher because the estimate counted none of the cells that the physical
flow adds: design-rule repair under the Liberty's fanout limit of 8, the clock trees, port buffers, tie cells,
antenna diodes and hold buffers. The specification gives the counts by class for each level (Sizes and budgets),
and `runs/cells-01-growth.rst` follows them stage by stage. The slice has 4,983 registers against the 4,400
planned.

**RTL freeze.** The RTL is frozen at commit 21349dd, with the slice's RTL at ee63745. Any later change to `rtl/`
needs a reason from a report, a review or a failing test. The layouts use the outline that the specification derives
at RTL freeze (Floorplan, Die outline at RTL freeze): 6497 um by 1480 um, with slices of 1148.48 um by 1320 um.

## Release 1.0

Release 1.0 is commit 4862dee, built from an empty folder at e2d3909; the commits between them change only documents and
`runs/signoff.csv`. Its layouts are those of the clean checkout of db71886 (runs slice-41 and top-38), since the
commits after that one change only the locked goal's formula, the list of open items, documents and run records:
the release run's final DEFs are byte for byte those of that checkout, and KLayout's XOR finds its top GDS equal to
top-38's on every layer. It contains:

- the RTL of both levels at its freeze, the reference model and the testbench;
- the flow that builds both levels from RTL to GDS, with the top's last repair in two rounds on extracted wires,
  the taps' delays balanced again on the extraction, and antenna repair by diodes and, where they are not enough,
  by a buffer that splits the net;
- the sign-off configurations and the locked limits, and our own checks (flat timing, strict antenna deck, strip
  check, scan shift, four-state simulation, hand-off view check, both port checks), each with its failing case;
- the integration notes (`doc/integration.rst`) and the verification record (`doc/verification.rst`), brought to
  the release run.

The hand-off views are built, not committed. From a fresh clone, with `build/` empty:

    make signoff NUM_CORES=8     # both levels to GDS, sign-off, the views and every own check (about 3 h 20 min)

or, for the views alone, `make slice-final top-final` followed by `make views`; `make views` needs the final
databases and does not build them. The views land in `build/views/ete_slice/` and `build/views/ete_top/`:

| View | Files (for `ete_top`; the same for `ete_slice`) |
|---|---|
| Layout | `ete_top.gds`, with the slices' and the SRAMs' GDS merged in |
| Abstract | `ete_top.lef`, with antenna values on every signal pin |
| Timing models | `ete_top_slow.lib`, `ete_top_typ.lib`, `ete_top_fast.lib`, each written in a session of its own |
| Netlists | `ete_top.v` (no supplies), `ete_top_pg.v` (with supplies) |
| Parasitics | `ete_top_slow.spef`, `ete_top_typ.spef`, `ete_top_fast.spef` |
| Constraints | `ete_top_func.sdc`, `ete_top_shift.sdc`, standing alone |

`make views` reads each view back and checks its slacks against the final database (`reports/`); `make views-bad`
shows that check failing on bad views. A run is repeatable at a fixed NUM_CORES: at 8 the release run gave the
final DEFs of the clean checkout of db71886.

### Known open items

- The placed cells stay above the specification's estimate (113,468 against about 82,000), while synthesis
  meets it; the estimate counted none of the physical flow's cells (specification, Sizes and budgets).
- Over-sized repair is not removed: hold buffers with slack to spare, port buffers behind hold buffers and
  design-rule buffers whose driver could take their loads (`runs/cells-01-growth.rst`).
- The slice meets setup at the slow corner by only +0.024 ns (hold +0.047 ns).
- Density rules were not run at either level. The kit's extra DRC rules run in the slice's sign-off but are left out
  at the top, as sign-off does for a release of over 10,000 cells. A separate run of them on top-38's GDS, which the
  XOR finds equal to the release's (a copy of the top's configuration with `extra_rules = true` and `patience = 12`,
  not committed, `--only drc`), passed: the main rules and all six parts of the extra rules ended with no marker, the
  latch-up part (LU.c) after 4 hours 11 minutes and the whole check after 4 hours 16 minutes
  (`runs/top-38-extra-drc.txt`). The release's sign-off itself did not run them.
- Slices 1 and 2 sit 0.16 um and 0.32 um east of the straps' phase, since the slices' pitch of 1187.84 um is not a
  whole number of 0.48 um sites; their straps still overlap the top's (specification, Die outline at RTL freeze).
- The top's setup margin (+0.191 ns) is 0.50 ns below that of top-31: the first round of the last repair reached
  +0.372 ns before routing and +0.200 ns after it, and which paths moved when its nets were routed again has not
  been read (`runs/top-12-eco-rounds.rst`, `runs/top-13-tap-balance.rst`).
- Sign-off timed the top on the slice's Liberty models; flat timing across both levels is our own check, and the
  slice's antenna values are not in the abstract that sign-off reads (our strict deck runs on the merged GDS).
- The IR drop is static only, fed at the assumed TopMetal2 crossings (`doc/integration.rst`, Power).
- `make views` alone does not build the final databases it reads.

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
