Top clock tree
==============

The top's tree has to balance the slices, whose Liberty views carry their own insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``), against the top's registers in the
west block and along the 4.5 mm spine.

The first tree was built on views of the placed slice. Their clocks were ideal, so the views gave an
insertion delay of 0 to 4.88 ns, and hold repair after the tree ran out of buffers on the spine's event
registers::

  final |       0 |    4080 |  ...  |  -2.046 | -529.148 | u_spine.event_port[4]$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.

Views of the slice's clock-tree database give 1.60 to 2.06 ns at the slow corner and 0.78 to 1.03 ns at the
fast one. With those the tree was built and repaired, but it is far from balanced::

  2.68         network latency u_spine.cfg_return_data[2]$_DFF_P_/CLK
          6.75 network latency u_counters/g_slice[2].g_counter[13].value[6]$_DFF_PN0_/CLK
  2.68    6.75 latency
          4.07 skew

The register tree's root stands in the middle of its sinks, which span the whole strip because the spine
registers do, so the counters at the west end are reached over a trunk of about 6 mm, and the west block's
gated branches then get chains of up to 30 ``delaybuf`` cells to match. Hold repair put in 1,388 buffers and
still left the frame inputs of the slices 0.1 to 0.33 ns short at the fast corner. A buffer distance of
300 um and ``-balance_levels`` gave the same latencies within 0.6 ns.

================================  ==================  ==================  ==================
Top tree (slow corner)            Stock               Buffers 300 apart   Balanced levels
================================  ==================  ==================  ==================
Latency, least to most            2.68 to 6.75 ns     2.43 to 6.54 ns     2.68 to 6.75 ns
Skew                              4.07 ns             4.10 ns             4.07 ns
================================  ==================  ==================  ==================

The tree needs a trunk of its own: buffers along the spine from the west pins, with the west block, the
membership banks and each slice hung on taps, built with ``clock_tree_synthesis -clk_nets`` on the tap nets.
That is not done yet, so the top was not taken past the clock tree with the routed slice's views.
