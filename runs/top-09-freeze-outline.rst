Top at the outline of RTL freeze: clock trunk, antenna diodes and global route
==============================================================================

The top moved to the outline of RTL freeze, 6497 um by 1480 um with the slices of run slice-30 (runs top-15 to
top-18, kept build folders, on slice-30's routed views). Three things changed with it: the core clock's
distribution, the diodes across the slices' edge, and global routing's capacity.

Clock distribution
------------------

Top-13 missed setup by 0.137 ns from ``u_core_bridge.cmd_addr[12]`` in the west block to ``u_spine.cfg_sel[3]``
over the last slice. The clock half of that path::

  launch  clk_trunk_37561 ... clk_delay_west_gated_0 .. _6 (5 x dlygate4sd3, 2 x buf_2)  cmd_addr/CLK   6.016
  capture clk_trunk_37561 ... clk_trunk_157573, clk_delay_spine3_0 .. _6                 cfg_sel/CLK    5.202
          clock reconvergence pessimism                                                               0.075

The taps were balanced to a target of 5.843 ns at placement, and the two groups read 5.776 ns and 5.831 ns
there. Routed, the capture clock came 0.25 ns earlier than the launch clock, and the 5% derate on the 5.5 ns
that the two branches do not share took another 0.5 ns. Two causes:

- The placement estimate gives clock wires the platform's 2.49 ohm/um. The routed trunk nets of top-11 read
  0.65 ohm/um and 0.17 fF/um (Metal4 and Metal5), and each 400 um trunk stage took 0.11 to 0.2 ns routed
  against 0.27 ns estimated. The far taps were thought late, and the near ones got delay cells for time that
  was never there.
- Every stage and delay cell below the trunk's common part is derated twice. Top-14 split the clock wires at
  300 um before the balancing: 105 buffers on 60 clock nets, the trunk's among them, raised the target from
  5.843 ns to 7.369 ns, and with it the delay cells and their derate. That is where its 0.9 ns went.

The estimate now takes Metal4's values for clock wires (``CLOCK_WIRE_LAYER``), the trunk stages are 800 um
(routed, 400 um stages ran at 40 to 70 ps of slew, so the stage count was set by the estimate, not by slew),
and the tree builder keeps each leaf cluster within 100 um with balanced levels, as in the slice, against the
731 ps of clock slew on the spine pins (judged in top-19). The taps' target came down to 4.453 ns (top-15).

Pin access and diodes
---------------------

Global routing of top-15 stopped at pin access: ``[ERROR DRT-0073] No access point for u_slice0/bm_bytes[0]``.
The slice's abstract drew its obstructions to y = 1320.04 um, 0.04 um past its edge, where a routed pin wire
ends, and so covered every north pin. The abstract is now clipped to the block's edge.

The antenna diodes (``flow/ete_top/slice_diodes.tcl``) answer the strict antenna deck's 24 misses in top-11,
all on nets across the slices' edge. Put beside every slice input and every gate that a slice drives, 1,848
of them, they sat in the spine's lowest rows over the slices' pin rows.

Global route
------------

===================================================  ====================  ===============
Run (global route of top-15's clock tree)            gcells over capacity  result
===================================================  ====================  ===============
top-15, 1,848 diodes, Metal3 at 0.5                  134                   GRT-0116
top-16, no diodes                                    37 at iteration 25    GRT-0116
top-17, diodes, Metal3 at 0.3                        20 at iteration 25    GRT-0116
top-17, 1,250 diodes (nets over 300 um), Metal3 0.3  21 at iteration 25    GRT-0116
top-18, as above, routing allowed to finish          0                     setup -0.300 ns
===================================================  ====================  ===============

Every overflow was horizontal, in the spine over the slices' configuration pins and in the crossbar east of
the upper banks. Metal3, a horizontal layer held back to half its tracks for the slice's detailed routing, now
gives 70% of them at the top. The diodes' nets went to the frame inputs as well, which reach their slice pin
straight down from a port buffer 126 um above; the strict deck found none of them near the limit in top-11,
so only nets that reach over 300 um keep an input diode (318 of 916). What stayed were two gcells per slice
that the slice's edge blocks entirely (capacity 0), on ``bm_valid``, whose port buffer stands 0.5 um off its
pin. With ``-allow_congestion`` the router ran its last iterations and finished with no overflow.

Not checked here: detailed routing, extraction and sign-off of these trials; the clean checkout that follows
(top-19) takes the top to GDS.
