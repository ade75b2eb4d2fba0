Slice detailed route and the TopMetal1 tracks
=============================================

The first detailed route of the slice started from a global route without overflow (setup -0.67 ns and
hold -0.25 ns on global-route parasitics) and did not converge::

  [INFO DRT-0199]   Number of violations = 15427.
  [INFO DRT-0199]   Number of violations = 7344.
  [INFO DRT-0199]   Number of violations = 9761.
  [INFO DRT-0199]   Number of violations = 8272.
  [INFO DRT-0199]   Number of violations = 7908.
  [INFO DRT-0199]   Number of violations = 7474.
  [INFO DRT-0199]   Number of violations = 7208.

It was stopped after the seventh iteration, 25 minutes in. The report after the fifth iteration had 5,181
shorts and 1,826 spacing faults, 4,041 of them on Metal4, 2,562 on Metal5 and 390 on TopMetal1, and the
tiles with the most faults all lay over the two translation macros (x from 0 to 800 um, y from 600 to
1200 um). Many shorts ran between two signal wires side by side on TopMetal1 for 40 to 50 um::

  violation type: Short
    srcs: net:cfg_rdata[8] net:u_regs/net4958
    bbox = (137.4400, 911.8400) - (139.0800, 955.0600) on Layer TopMetal1

Over the macros, Metal4 is mostly blocked, so every wire that crosses them north to south has to use
TopMetal1. The technology LEF gives TopMetal1 a pitch of 2.28 um with a width and spacing of 1.64 um each,
and the flow's tracks followed that pitch, so global routing counted 40% more TopMetal1 tracks than wires
can use. The tracks are now 3.28 um apart (``flow/common/tracks.tcl``); the derated TopMetal1 capacity of
the slice falls from 48,942 to 28,398 tiles.

A first guess, a global-route region adjustment that removes Metal4 over the macros, changed nothing (the
same demand on every layer and the same wire length to the micron): global routing already treats the
macros' Metal4 as blocked. It was dropped.

This run's database had its TopMetal1 tracks replaced after the clock tree, so that the tree and placement
did not have to be built again. A clean build makes them at the floorplan.
