Top placement with the slice as a hardened block
================================================

The top's RTL (commit c05a1da) was placed with the four slices as abstracts of the placed slice (LEF and
Liberty at 3_place, one session per corner), the eight membership banks in the top block and the spine
along the north edge. The floorplan and scan check is clean: 56.4% utilization with each slice counted
by its own placed area, five chains of 853, 854, 853, 854 (core_clk) and 88 (apb_clk) registers, and
every slice strap under a top strap with the same edges.

::

  ete_top 3_place func: setup WNS -0.454 ns, TNS -16.4 ns, hold WNS -0.612 ns
  ete_top 3_place shift: setup WNS 2.708 ns, TNS 0.0 ns, hold WNS -0.612 ns

The path that binds runs from the spine's event register ``u_spine.event_port`` into the per-port
counters ``u_counters/g_slice[1].g_counter[*].value``: the port decode and a 32-bit increment in one
cycle, with the event register placed along the spine. Setup repair strung ten ``rebuffer*`` cells of
``sg13g2_buf_1`` on its side path (1 ns), the trap that the closing notes describe. Registering the
decoded increment next to the counters would take the decode out of that cycle.

Timing inside the slices is not part of these figures, since the top reads them through their Liberty
views. Hold is not repaired before the clock tree.

=========================  ============  ============
Placed cells               ete_slice     ete_top
=========================  ============  ============
All                        23,964        20,448
Logic (no buffers, ties)   15,818        12,834
Buffers                    3,442         5,223
Tie cells                  4,702         2,379
Registers                  5,203         3,502
Macros                     2             12
Std-cell area              0.488 mm2     0.376 mm2
=========================  ============  ============
