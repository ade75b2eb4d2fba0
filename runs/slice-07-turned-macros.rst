Slice: translation macros turned upright
========================================

With TopMetal1 tracks at their real pitch (``slice-06-detailed-route.rst``), the same placed slice no
longer routed globally. After some 110 extra iterations the overflow stood at 391 tiles, nearly all in a
band at y = 700 to 800 um along the south edge of the lower macro and over both macros. The two ways lay
flat and stacked, 784 um wide in a slice of 1064 um, so every wire between the frame input in the north and
the rewriter and output FIFO in the south had either the 270 um east of them or TopMetal1 over them, and the
lower macro's pins faced into that same traffic.

The ways now stand upright side by side against the west side, under the parser band, with their pin edges
facing each other across an 80 um channel (way 0 turned R90 with pins east, way 1 turned R270 with pins
west). Together they take 463 um of the width, and the column east of them is free for the north-south
traffic on Metal2 and Metal4. ``place_macro`` sizes a turned macro as if it were upright and refuses the
second one, so ``flow/ete_slice/macros.tcl`` places them through odb.

Two more changes follow from the turn. The SRAMs' Metal4 supply pins now run east-west, parallel to
Metal5, and pdngen could join them to the Metal5 straps only in slivers (``PDN-0110``, no via inserted), so
the macro grid was given TopMetal1 straps every 20 um with stacked vias down to Metal4. The detailed placer's
``improve_placement`` stopped with "bad optional access" beside the turned macros, so it is off
(``ENABLE_DPO = 0``).

The first trial of the turned macros (placed, no clock tree, the new tracks) routed globally in three extra
iterations:

===============================  ====================  ====================
Slice global route               Flat and stacked      Upright, side by side
===============================  ====================  ====================
Overflow, real tracks            391 (not converged)   0
TopMetal1 demand                 10,529 (LEF tracks)   1,770
Wire length                      2.81 m (LEF tracks)   2.30 m
===============================  ====================  ====================

The floorplan in the specification (two macros stacked against one side at the north end, the upper one
mirrored) no longer describes the slice and needs the same change.

The whole flow was then run again with the turned macros, from the floorplan to global route:

===============================  =============  =============  =============
Slice, turned macros             3_place        4_cts          5_1_grt
===============================  =============  =============  =============
Setup WNS (slow)                 -0.067 ns      -0.616 ns      -0.435 ns
Setup TNS                        -0.2 ns        -2.6 ns        -10.7 ns
Hold WNS (fast)                  ideal clocks   +0.027 ns      -0.007 ns
Overflow                                                       0
Cells (area)                     19,108         21,741         21,816 (0.535 mm2)
===============================  =============  =============  =============

The 4_cts and 5_1_grt rows read different parasitics (placement and global route). After the tree the
binding paths run from ``mbr_rsp_valid`` into the enables of the decision queue's clock gates
(``u_decision/g_queue[*].u_gate``). A clock gate's enable is due before the gate's own clock, which comes
earlier than the registers' mean arrival that the 5.5 ns spine budget counts from, and the pin now lies
above the turned macros, about 700 um from the decision logic east of them.

The floorplan check fails on the new macro grid: its TopMetal1 straps, 20 um apart, are off the 74.24 um
strap pitch that the check holds every TopMetal1 supply strap to, so that the top's straps meet the
slice's pins. The macro grid now keeps only the Metal4 to TopMetal1 connection, onto the core grid's
straps that already cross the macros. On the same floorplan that grid has 14 TopMetal1 straps a net, all
on the core pitch, and 276 (VDD) and 340 (VSS) via stacks down to the macros' pins, without a PDN warning.
It was tried at the grid step only: the detailed route below still ran on the 20 um straps.

Detailed routing of that global route converged where the flat macros had stalled::

  [INFO DRT-0199]   Number of violations = 13476.
  [INFO DRT-0199]   Number of violations = 2362.
  [INFO DRT-0199]   Number of violations = 576.
  [INFO DRT-0199]   Number of violations = 190.
  [INFO DRT-0199]   Number of violations = 60.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 31 antenna violations.
  [INFO GRT-0015] Inserted 43 diodes.

It reached no violations in about 23 minutes on 7 threads; the antenna repair then added 43 diodes and
routed again.
The routing after the diodes stood at 78 violations (after 1,006, 172, 142, 83 and 78) when the run was
stopped at the end of the session's time, so the slice has no final database, extraction or GDS yet, and
its views for the top still come from the clock-tree database.
