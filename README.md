# Balkhash-ETE

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch, implemented on IHP
SG13G2 at 115 MHz. Four identical slices, each serving eight egress ports, sit under a top level that holds the VLAN
membership tables, the APB slave and the per-port counters. A slice parses up to two tags of every frame, looks the
egress port and outer VID up in a two-way translation table of 1,024 entries, checks VLAN membership, and rewrites the
tag stack at line rate while the frame streams from the buffer manager (north) to the MAC cluster (south). The slice is
hardened once and placed four times; the design holds 16 SRAM macros. The same RTL is synthesized on sky130 as the
reference.

![Routed top level of release 1.1: membership banks at the west, the spine along the north edge, four slices (run top-43)](runs/ete_top_6_final.png)

**Release 1.1 is signed off.** `make signoff` ran in a fresh clone of commit 6959311 with an empty build folder
(NUM_CORES 8, runs slice-46 and top-43). It failed on `record` at both levels, whose figures were still those of the
RTL before the slice's change (and at the top on `levels`, which reads the slice's result), and on two of our own
checks: the hand-off view check, which read the second-worst end of one path group, and the failing case of flat
timing, which no longer found the clock buffers to slow. Commit 6bbadc7 mended both checks and `signoff run
--record` wrote the new figures (commit 2247ffc). `make signoff` at 2247ffc on the same build, with no layout stage
rebuilt, printed MAKE SIGNOFF PASS: `signoff run` gives SIGNOFF PASS at `ete_slice` (29 checks) and at `ete_top`
(31 checks), and every one of our own checks passed. `signoff run --release` at 2247ffc on that build gives SIGNOFF
PASS at both levels (`runs/release-1.1.txt`). Every figure below comes from that build unless its row names another.
The commits after 2247ffc change only documents and run records.

## Targets and results

| Target | Specification | Release 1.1 (commit 2247ffc; runs slice-46, top-43) | Release 1.0 (commit 4862dee; runs slice-42, top-39) |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | 8.695 ns (115 MHz) | slice: +0.331 ns; top: +0.235 ns | slice: +0.024 ns; top: +0.191 ns |
| Hold at the fast corner, 50 ps uncertainty | no negative slack | slice: +0.037 ns; top: +0.043 ns | slice: +0.047 ns; top: +0.044 ns |
| APB clock, asynchronous to the core | 20 ns (50 MHz) | met; every crossing passes | met; every crossing passes |
| Sustained rate per slice, 60-byte frames with PUSH 2 | at least 23 Mpps | 23.0 Mpps (bench `workload`) | 23.0 Mpps |
| First beat in to first beat out, no bank contention | at most 14 cycles | 14 (bench `latency`) | 14 |
| Outline | strip of about 4.5:1; 9.40 to 9.85 mm2 | 6497 um by 1480 um (4.39:1), 9.616 mm2 | the same |
| Utilization of the strip | 53% | 52.5% of the 9.425 mm2 core (strip check) | 53.9% |
| Channels between slices | at most 40 um | 39.04 to 39.52 um (slices on the site grid) | the same |
| Layers | Metal1 to TopMetal1, no TopMetal2 | no TopMetal2 or TopVia2 in either GDS (strip check) | the same |
| Static IR drop per rail | 3% (1.5% per level) | slice: 0.125% VDD, 0.085% VSS; top: 1.33% VDD, 1.14% VSS, fed only at the assumed TopMetal2 crossings | slice: 0.12% VDD, 0.09% VSS; top: 1.33% VDD, 1.14% VSS |
| Clock slew at the typical corner | 150 ps | slice: 133.8 ps; top: 68.9 ps | slice: 97 ps; top: 64 ps |
| Port skew at the top | 0.5 ns | 0.340 ns | 0.319 ns |
| Electrical limits (slew, capacitance, fanout) | Liberty's and the SDC's | met at both levels (the top's worst capacitance as sign-off reports it: 26.1 fF of 64 fF at a bank's data output) | met at both levels |
| Power at the typical corner with the bench's activity | none given | slice: 19.84 mW; the block: 95.76 mW | slice: 23.88 mW; the block: 114.00 mW |
| Cells per slice (estimate) | about 17,000 | 16,410 synthesized, 22,988 placed | 15,988 synthesized, 21,935 placed |
| All placed cells (estimate) | about 82,000 | 83,539 synthesized, 117,349 placed (25,397 in the top, 4 x 22,988) | 81,851 synthesized, 113,468 placed |
| Port check 1: sky130 netlist equivalent to IHP's | proved | proved at both levels; every planted fault found (`make port-equiv`) | the same |
| Port check 2: same output streams and cycles | identical | identical: 1,852 `bm` and 2,315 `mac` beats per slice, the last in cycle 3,646 (`make port-sim`) | the same |
| Antennas across the slices' edge (the kit's deck made stricter) | no ratio over 220 | none over 220; three inputs of the top's registers from 200.3 to 201.7 (`make antenna-strict`) | none over 220; four inputs at 200.1 |
| Flat timing across the levels | no negative slack | met in both modes at both corners (setup +0.168 ns, hold +0.037 ns) | met (setup +0.191 ns, hold +0.047 ns) |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels; `--release` passes at both | the same |

`OUT_FIFO_DEPTH` is 2, the value of the accepted range 2 to 8 that comes nearest the cell estimate. Synthesis comes
within 2% of the estimate, and the placed count is 43% higher because the estimate counted none of the cells that
the physical flow adds: design-rule repair under the Liberty's fanout limit of 8, the clock trees, port buffers, tie
cells, antenna diodes and hold buffers. The specification gives the counts by class for each level (Sizes and
budgets), and `runs/cells-01-growth.rst` follows them stage by stage. The slice has 5,093 registers against the
4,400 planned.

**RTL freeze.** The RTL was frozen at commit 21349dd, with the slice's RTL at ee63745. The slice's RTL changed
after the freeze at commits 538f7d7 and 89f3d45, because the slice testbench (`tb/slice/`) failed on it: with
membership answers later than 11 cycles a frame took the next frame's result, and a fourth outstanding request
stopped the slice (`runs/slice-45-late-answers.rst`). Both levels were laid out again for release 1.1. Any later
change to `rtl/` needs a reason from a report, a review or a failing test. The layouts use the outline that the
specification derives at RTL freeze (Floorplan, Die outline at RTL freeze): 6497 um by 1480 um, with slices of
1148.48 um by 1320 um.

## Release 1.1

Release 1.1 is the tree at commit 2247ffc, whose layouts were built from an empty folder at 6959311; the commits
between them change only documents, run records, two of our own checks and `runs/signoff.csv`. Against release 1.0
it contains:

- the slice's repair for late membership answers: every frame keeps its own parse and lookup result until its
  decision, and the slice never has more than three requests outstanding, whatever the answer latency; the slice
  testbench runs a membership responder of any in-order latency (`make bench`);
- the clock plan: trees built on `sg13g2_buf_16` and then sized by level and by each net's span, the translation
  macros clocked ahead of the tree's delay chain, and port buffers behind hold buffers removed
  (`runs/power-02-clock-plan.rst`), which takes the block from 114.00 mW to 95.76 mW;
- the top's last repair with `buf_2` cells where a delay cell would leave too little setup slack.

The hand-off views are built, not committed. From a fresh clone, with `build/` empty:

    make signoff NUM_CORES=8     # both levels to GDS, sign-off, the views and every own check (about 2 h 45 min)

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
slice's final DEF of run slice-45 byte for byte.

Release 1.0 (commit 4862dee, runs slice-42 and top-39, `runs/release-1.0.txt`) stays signed off at its own
figures, given side by side above.

### Known open items

- The placed cells stay above the specification's estimate (117,349 against about 82,000), while synthesis comes
  within 2% of it; the estimate counted none of the physical flow's cells (specification, Sizes and budgets). Three
  attempts to bring the count down have been made: the clock plan (the top fell from 25,728 to 25,397 placed cells,
  while the slice gained its new register and hold buffers), scan chains with the ungated registers last (rejected),
  and a longer lead for the membership banks (judged only to global route). None reached the estimate.
- Hold buffers with slack to spare and design-rule buffers whose driver could take their loads are not removed
  (`runs/cells-01-growth.rst`). In the slice, 229 hold buffers from the clock tree stage and 206 from the last repair
  sit nearly all on scan inputs where a chain passes between registers of two clock trees.
- The slice's clock slew is 133.8 ps against the bar of 150 ps, with less margin than release 1.0's 97 ps.
- A branch of the spine's request clock detours round membership bank 6 at global route (about 3 mm, 1.85 ns of slew
  at a leaf buffer's input at the slow corner). The last repair balances it and sign-off's clock checks pass at the
  registers, but the detour stays (`runs/slice-45-late-answers.rst`, A clock branch round bank 6). Packing the
  spine's configuration request registers beside the spine removes it in the trial runs top-44 and top-45, which pass
  sign-off but for `record`, but the core clock's port skew rises to 0.484 ns of the 0.5 ns allowed, so the change
  is kept as a patch and is not in the flow (`runs/top-44-request-registers.rst`).
- Density rules were not run at either level. The kit's extra DRC rules ran in the slice's sign-off with no marker,
  and are left out at the top, as sign-off does for a release of over 10,000 cells. A separate run of them on
  top-43's GDS, the file that the release's sign-off read (a copy of the top's configuration with
  `extra_rules = true` and `patience = 12`, not committed, `--only drc`), passed: the main rules and all six parts of
  the extra rules ended with no marker, the latch-up part after 4 hours 52 minutes and the whole check after 4 hours
  57 minutes (`runs/top-43-extra-drc.txt`). The release's sign-off itself did not run them.
- Slices 1 and 2 sit 0.16 um and 0.32 um east of the straps' phase, since the slices' pitch of 1187.84 um is not a
  whole number of 0.48 um sites; their straps still overlap the top's (specification, Die outline at RTL freeze).
- Sign-off timed the top on the slice's Liberty models; flat timing across both levels is our own check, and the
  slice's antenna values are not in the abstract that sign-off reads (our strict deck runs on the merged GDS).
- The IR drop is static only, fed at the assumed TopMetal2 crossings (`doc/integration.rst`, Power).
- `make views` alone does not build the final databases it reads.
- Seven mutants survive sign-off's mutation check (four at the top, three in the slice); each is examined in
  `doc/verification.rst` (Mutants), and no port-level test within what the specification promises was found.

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
