Both levels from a clean checkout
=================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 99e3a38 with an empty build folder. It built the
slice from RTL to its final database and GDS, wrote the slice's views from that database, built the top on them
while ``signoff run`` judged the slice, judged the top, and ran the project's own checks. The slice is run
slice-27 and the top run top-11 in ``runs.csv``.

=====================  ======  ======================================================================
Item                   Time    Result
=====================  ======  ======================================================================
slice-final            66 min  GDS of the repaired variant
top-final              49 min  GDS with the slice's and the SRAMs' merged in
signoff-slice          16 min  SIGNOFF OPEN: 26 passed; open: slack, clocks, electrical
signoff-top            11 min  SIGNOFF FAIL: four pending rows named items that now pass (below)
fourstate              <1 min  FOURSTATE PASS
scan-shift             2 min   SCAN PASS on the placed netlists, every chain of both levels
flat-timing            3 min   open: func slow setup -1.440 ns, func fast hold -0.134 ns
strip-check            <1 min  STRIP PASS: 59.7% of 8.503 mm2, channels 39.36 um, no TopMetal2
check-floorplan-bad    <1 min  PASS (the bad floorplan is caught)
port-equiv             <1 min  FAIL: ``build/sky130/synth/sky130_wrappers.v`` not found
port-sim               4 min   PASS
=====================  ======  ======================================================================

The slice came out exactly as slice-24 (setup -1.4406 ns, hold +0.0100 ns, the same open items), so the flow
repeats at a fixed thread count.

The top, now built on the routed slice's views, passes what its first final database (top-10) had failed
against the slice's clock-tree views: DRC, LVS, macros and crossings. With the kit's main rules only, as a
release of over 10,000 cells runs them, the merged strip's DRC took about ten minutes::

  note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  note: density was not checked

The top's verdict was FAIL only because its pending rows for those four items were still listed::

  FAIL  drc          3 of 4 items passed, 622 s
          fail pending/*: nothing fails under the pending row ete_top:drc: remove the row

Those rows were removed, and ``signoff run signoff/ete_top.toml --record`` on the same build gave::

  SIGNOFF OPEN ete_top (not signed off): 26 passed; open: slack, clocks, electrical, levels

``levels`` stays open while the slice itself is open. The port check failed on a prerequisite that the
Makefile did not name: the equivalence models read every part's netlist as a box, but waited only for their
own. With that fixed (6ae90da), ``make port-equiv`` on the same build proved both parts equivalent and caught
its bad case.

Open after this run
-------------------

============  ==============================================================================================
Level         Open
============  ==============================================================================================
slice         setup -1.44 ns on 11 endpoints (``plan_source_q`` to ``build_edit_q``); 11 SRAM read-data pins
              over 64 fF (95 fF) and one address input at 0.619 ns against 0.595 ns; clock slew 234 ps at the
              typical corner on 4 gated register-block pins
top           setup -0.383 ns on 22 endpoints (``u_bank_arbiter/core_ready`` to the banks' lane data); hold
              -0.134 ns on 11 endpoints at the fast corner (bank read data into the ``bank_ce`` scan inputs);
              44 pins over 300 fF (465 fF at ``u_spine.cfg_return_data[44]``) and 43 over 2.5 ns of slew
              (antenna diodes on spine nets at 4.55 ns); clock slew 265 ps at the typical corner on 15 spine
              register pins; levels
flat timing   the same setup paths inside each level, and one slice endpoint whose worst path starts at a
              top port; hold -0.134 ns inside the top; slice registers within +0.163 and -0.133 ns of the
              top's mean clock arrival at the slow corner, 0.857 ns of skew over all registers
============  ==============================================================================================

The scan shift in this run read the placed netlists, since on the final ones Icarus lost bits behind the
clock tree. The bench now gives every register 0.1 ns from clock to Q by SDF, and ``make scan-shift`` on this
build's final netlists passed afterwards: every chain of both levels at its length (1,245 or 1,246 cycles in
the slice, 88 on the APB chain), 974 reset pins inactive in all 1,406 shift cycles, and each of the 14
reset-pipeline registers at both values.

Not checked in this run: the kit's extra DRC rules and the density rules at the top, and antenna ratios across
the slice's edge, since the slice's abstract has no antenna values.
