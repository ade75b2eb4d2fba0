Slice: first GDS, sign-off's corners and the last repair
========================================================

Short budgets on the spine pins
-------------------------------

After the clock tree the slice missed setup from ``mbr_rsp_valid`` into the decision queue's clock-gate
enables and from ``core_rst_n`` into the register block, because every spine pin took 5.5 ns of input delay.
The reset, the membership response and the configuration select come from registers that the top now locks
in the row above the pins (run record top-05), so those pins take 1.5 ns (``core_rst_n``) and 2.0 ns. With a
1 ns slew limit for repair as well (a ``nand3_1`` had driven 0.17 pF at 2.25 ns of slew, within the kit's
2.5 ns), global route went from -0.435 ns (TNS -10.7 ns) to -0.191 ns (TNS -2.1 ns).

That run (slice-18) was the first to reach GDS. Detailed routing reached no violations in 19 minutes, the
antenna repair added 33 diodes and the re-route cleared in two more rounds::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 20 antenna violations.
  [INFO GRT-0015] Inserted 33 diodes.
  ...
  [INFO ANT-0002] Found 0 net violations.

A trial ``signoff run`` of the layout checks on it passed placement, macros, grid, routing, antenna, power,
IR drop, DRC, LVS, clocks, corners, parasitics and the constraint checks. Three failed:

- setup: -1.36 ns on ``plan_port_q[1]`` to ``build_edit_q[1]``, 76 endpoints, where the flow's own report
  read -0.74 ns;
- electrical: 32 SRAM read-data pins over their 64 fF (106 fF at worst) and 11 SRAM data inputs over their
  0.595 ns slew (0.82 ns at worst);
- equivalence, because the trial paired that layout with a newer synthesis netlist.

Two causes lay behind the setup gap. Sign-off extracts with the kit's nominal rules and scales capacitance by
1.12 at the slow corner (``note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
times 1.12 and 0.88``), while the flow estimated and extracted at the nominal values. The flow now applies
the same factors in every estimate (``flow/common/layer_rc.tcl``), in its reports and in the views
(``flow/common/extract.tcl``). The worst path itself ran through eight levels of fanout buffers: the port's
three bits selected a 64-bit remap row for both remaps in the build cycle. The decision unit now registers
that row with the plan, a cycle earlier, and the build indexes 16 entries only. Repair at global route keeps
20% of slew and capacitance in hand for the SRAM pins.

Congestion over the west-facing way
-----------------------------------

With these changes, global routing overflowed twice (15 and then 9 tiles, all Metal5) at the same places over
way 1, at x of about 320, 342 and 414 um::

  Metal5          329517         69205           21.00%             2 /  0 /  9
  [ERROR GRT-0116] Global routing finished with congestion.

Those columns are the TopMetal1 straps that cross the turned macro. Each strap met the macro's Metal4 supply
pins with full via arrays, whose Metal5 landings (2.2 by 2.8 um every 3.7 um) take a large share of the only
horizontal layer over the macro, and every wire from the east logic to way 1's pins crosses them. Earlier runs
had just fitted. The macro grid now uses one cut per via layer; Metal5 capacity rose from 329,517 to 332,133
and the run that followed (slice-22) routed globally without overflow at -0.220 ns (TNS -3.1 ns) and hold
-0.085 ns, with sign-off's capacitance factors. A margin of 20% on slew and capacitance for the repair at
placement had added 770 buffers and was dropped; the margin now applies only after global route.

The last repair
---------------

The last repair (``flow/common/eco.tcl``) reads the routed database, extracts it at both corners, upsizes
cells and swaps pins for setup and inserts hold buffers. On the routed slice-19 layout it took setup from
-2.219 ns to +0.051 ns and hold from -0.060 ns to +0.050 ns with 519 cells changed. Three ways of routing the
change were tried and failed:

- buffer moves in the repair look for global routes that a routed database no longer has
  (``RSZ-0074 Failed to build tree from global routes``, or a crash in ``getPinGridPositions``), so setup is
  repaired by sizing and pin swaps only;
- sizing without the incremental global router crashes in its callback (``addDirtyNet``);
- detailed routing of the routed database stops on wires that it wrote itself
  (``DRT-1010 Unsupported non-orthogonal wire``), and incremental global routing of every net gave up
  (``GRT-0232``).

So the repaired placement is written, without signal wires, as the clock-tree database of the variant
``eco``, and the flow routes that variant from global route on. The variant holds the final database, GDS
and views.

Whole sign-off run
------------------

Before the last repair, the routed slice (slice-23, judged by a trial run) read -0.455 ns of setup on 17
endpoints and -0.038 ns of hold on 16 SRAM inputs, with one Metal2 short beside a clock net that the router
had left after its 30 iterations. The repaired variant routed clean, and the whole ``signoff run`` of
``signoff/ete_slice.toml`` on it (slice-24, recorded in ``runs/signoff.csv``) ended::

  SIGNOFF OPEN ete_slice (not signed off): 25 passed; open: slack, clocks, electrical

DRC, LVS, routing, antennas, grid, IR drop, power, equivalence, gate simulation, crossings and the constraint
checks pass. Hold passes (+0.010 ns). Setup did not hold up through the second route::

  fail setup/func/slow_1p08V_125C: -1.4406 ns (at least 0), u_decision/plan_source_q[1]$_DFF_P_/Q to
  u_decision/build_edit_q[0]$_DFF_P_/D; 11 of 10180 endpoints miss, by 6.804 ns in all
     1  202.6627    1.8910    1.8017    7.6565 v u_decision/_3021_/Y (sg13g2_nand2_1)

The new route put 0.2 pF on a ``nand2_1`` in the build stage, which no repair saw. Sizing the routed slice had
reached +0.007 ns, so the repair must keep the routed wires (the incremental route that failed above), or the
build stage must lose logic. The other open items are 11 read-data pins of way 1 over their 64 fF (95 fF at
worst) and 4 gated register-block clock pins at 234 ps of slew at the typical corner, against 150 ps.

=============================  ====================  ====================
Slice, routed                  before last repair    after, re-routed
=============================  ====================  ====================
Setup (sign-off, slow)         -0.455 ns             -1.441 ns
Hold (sign-off, fast)          -0.038 ns             +0.010 ns
Routing faults                 1 short               0
SRAM pins over capacitance     11                    11
=============================  ====================  ====================

``ete_slice_6_final.png`` shows the routed slice.
