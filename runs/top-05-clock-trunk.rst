Top: clock trunk along the spine, spine registers over the slices
==================================================================

The slice now takes short input budgets on the pins that the top drives from a register of its own:
1.5 ns on ``core_rst_n`` and 2.0 ns on ``mbr_rsp_valid``, ``mbr_rsp_member``, ``mbr_rsp_untagged`` and
``cfg_sel``. ``flow/ete_top/reset_pipe.tcl`` already locked each slice's last two reset stages above its
``core_rst_n`` pin. It now also finds the spine register that drives each of the other four pins and locks
it in the same row, west to east in pin order, each one centred on its pin or pushed just east of its
neighbour, with two free sites after each group because repair may size a locked register up::

  reset_pipe: u_slice3/cfg_sel u_spine.cfg_sel\[3\]$_DFF_PN0_ at row ROW_337_3, centre -0.24 um from the pin
  reset_pipe: u_slice3/mbr_rsp_valid u_spine.mbr_rsp_valid\[3\]$_DFF_PN0_ at row ROW_337_3, centre 29.52 um from the pin

At global route each of these registers reaches its pin about 0.45 ns after its own clock, well inside the
1.5 and 2.0 ns (``u_spine.mbr_rsp_valid[3]`` is clocked at 5.49 ns and reaches ``u_slice3/mbr_rsp_valid`` at
5.94 ns). Against the slice's views, the twenty pins keep 4.7 to 5.9 ns of setup slack and 0.20 to 0.58 ns
of hold slack. The path from the bank arbiter and the core bridge to these registers now crosses the spine
in a cycle of its own. The select decode of ``cfg_sel`` is deep (about 4.5 ns of logic ahead of 1.5 ns of wire), so
``u_core_bridge.cmd_addr`` to ``u_spine.cfg_sel[3]`` stays among the tight paths.

Clock trunk
-----------

The stock tree put its root among sinks that span the whole strip (top-04). ``flow/ete_top/clock_trunk.tcl``
now builds a trunk before the tree builder runs: ``sg13g2_buf_16`` cells 400 um apart, from the west pin at
the pin's height to the spine's west end and then along the middle of the spine to slice 3's ``core_clk``
pin. Every group of sinks hangs on a tap buffer fed from the nearest trunk buffer: the west block's
registers, the clock gates, each membership bank, the spine registers over each slice and each slice's
``core_clk`` pin. ``clock_tree_synthesis -clk_nets`` then builds only below the taps, behind the 97 clock
gates and on ``apb_clk``::

  clock_trunk: 16 trunk buffers of sg13g2_buf_16, 400.0 um apart
  clock_trunk: tap west_gated, 95 sinks, fed by clk_trunk_net_37552
  clock_trunk: tree built on 18 taps, 97 gated nets and apb_clk

``flow/ete_top/clock_balance.tcl`` runs after the tree. It times each group at its mean late arrival at
the slow corner, counting a slice as its pin arrival plus 1.827 ns, the mean of the view's
``min_clock_tree_path`` and ``max_clock_tree_path``. Every tap is then delayed up to the latest group by
``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2`` cells in front of it, and the banks are held 0.5 ns early,
which gives their 6.5 ns read more of the cycle. Only then does the flow's repair run.

Four faults of the first trunks were found on the way, in this order:

- The tree builder built nothing below the taps. ``insert_buffer`` marks its cells as timing-repair cells,
  and the tree builder skips a net driven by one (``[WARNING CTS-0105] Net "clk_tap_net_west7587" already has
  clock buffer clk_tap_west7593. Skipping...``). The west tap drove 187 registers itself, and the gates' tap
  94 gates with 1.26 pF and 0.86 ns of slew. The taps are now marked as netlist cells.
- With the west block's registers and clock gates on one tap, the gated registers came up to 2.4 ns after the
  others (3.92 to 6.33 ns), and a gated ``cmd_addr`` register launched 0.8 ns after ``cfg_sel[3]`` captured.
  The gates now take a tap of their own.
- One tap for all eight banks left a single net 1.4 mm tall. With global-route parasitics its wire and slew
  raised the macros' hold time to 1.64 ns::

    0.07    2.20 ^ clk_tap_banks7594/X (sg13g2_buf_8)
    0.74    2.93 ^ u_vlan_bank0/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    1.64    4.59   library hold time
                  -1.71   slack (VIOLATED)

  Each bank now has a tap beside its clock pin.
- With buffers 250 um apart the trunk took 3.9 ns to slice 3's pin, and every group was delayed to about
  5.8 ns. At 400 um it takes about 3.2 ns, and the total is about 5.2 ns.

Receiving registers
-------------------

With the tree in order, global route failed setup by 2.35 ns on the counters and by 0.97 ns on the bank
arbiter's addresses. The registers that take the slices' requests (``u_spine.lookup_*``) and events
(``u_spine.event_*``) sat beside their slices, and the counters' own event registers
(``u_counters/g_slice[*].index``) followed them into the spine, up to 2.2 mm from the counters. The
increment then drove 2 mm of wire through an ``sg13g2_inv_1`` (1.59 ns). ``reset_pipe.tcl`` now locks these
88 receiving registers in 15 rows at the spine's west end, so the long haul from each slice falls in the
slice's own cycle (its output budget gives the top 5.5 ns for the wire), and the arbiter and the counters
get a whole cycle for their logic::

  reset_pipe: 88 receiving registers in 15 rows west of x = 1774.56 um

Global route
------------

The die of 6200 um by 1400 um routes without overflow, but only just. With the receiving registers at the
spine's west end, the last congested tiles lie in the 80 um channel between banks 6 and 7, whose pins face
each other there (x = 1447 to 1455 um, y = 1130 to 1190 um). Metal5 has 11 tracks a tile there, and the
banks' own nets meet the arbiter's and the crossbar's on their way to the west end of the spine. The router
cleared them in its 28th of 30 extra iterations::

  Metal3          346466        149491           43.15%             0 /  0 /  0
  Metal5          727495        184855           25.41%             0 /  0 /  0
  Total          1832826        468493           25.56%             0 /  0 /  0

A trial that also delayed each clock gate's branch to the common target put 87 more cells there and left one
tile over (``Metal5 ... 1 /  0 /  1``, ``[ERROR GRT-0116]``), for 0.04 ns of setup, so it was dropped. Before
the receiving registers moved, the hot spot was the spine over the west end of slice 0 (x = 2000 to
2200 um), which cleared in 17 iterations.

Results
-------

Setup at the slow corner and hold at the fast one, functional mode. The placed column has ideal clocks, the
tree columns read placement parasitics and the global-route columns the flow's global-route parasitics.
The first columns are the trunk with buffers 250 um apart and one tap for the west block and one for the
banks; the final ones are the flow as it now stands, run from placement with ``NUM_CORES=7``.

=======================  ===========  ============  ============  ============  ============
Top                      Placed       Tree, first   Tree, final   Route, first  Route, final
=======================  ===========  ============  ============  ============  ============
Setup WNS                -0.545 ns    -1.048 ns     -0.750 ns     -1.414 ns     -0.971 ns
Setup TNS                -2.0 ns      -21.1 ns      -1.3 ns       -150.9 ns     -116.5 ns
Hold WNS                 -0.461 ns    -0.237 ns     -0.017 ns     -0.663 ns     -0.346 ns
Overflow                                                          0             0
Cells                    18,328       21,204        20,884        21,521        21,268
Standard-cell area       361,784 um2  448,213 um2   445,622 um2   451,185 um2   450,477 um2
=======================  ===========  ============  ============  ============  ============

The worst setup path at placement and after the tree is ``u_slice3/scan_out[3]`` to ``scan_out[15]``, a
5.5 mm wire to the west edge that setup repair at placement left unbuffered (10.5 ns of slew). Design-rule
repair at global route buffers it again. At global route the worst paths are the register block's data
bytes (``u_regs.g_data_byte[0].value[2]``, -0.97 ns, 24 endpoints) and the 32-bit counter increment
(``u_counters/g_slice[0].index`` to ``value[28]``, -0.75 ns, 366 endpoints). The increment has 7.8 ns of
logic, and its gated register is clocked 0.5 ns before the index register that launches it. The worst hold
paths (-0.35 ns) are scan inputs of the arbiter's read-data registers and the banks' write masks.

Latency by group at global route, late arrival in ns, slices with their view's mean:

=====================  ======  =====================  =====================
Group                  Sinks   Slow, least to most    Fast, least to most
=====================  ======  =====================  =====================
West registers         256     5.05 to 5.47           2.38 to 2.66
West, gated            3,124   5.02 to 5.93           2.22 to 2.79
Banks 0 to 7           8       5.07 to 5.25           2.34 to 2.45
Spine, slice 0         31      5.43 to 5.50           2.55 to 2.60
Spine, slice 1         7       5.44 to 5.46           2.66 to 2.67
Spine, slice 2         14      5.42 to 5.46           2.72 to 2.75
Spine, slice 3         10      5.49 to 5.51           2.79 to 2.80
Slice 0 to 3 pins      4       5.31 to 5.37           2.64 to 2.84
All top registers              5.02 to 5.93 (5.28)    2.22 to 2.80 (2.37)
=====================  ======  =====================  =====================

The skew of the top's own registers is 0.91 ns at the slow corner and 0.58 ns at the fast one, most of it
between gated branches, which the tree builder does not balance against each other. The slices sit 0.03
to 0.09 ns after the mean of the top's registers at the slow corner and 0.27 to 0.47 ns after it at the fast
one, since the trunk's wire does not speed up with the cells. The banks, balanced 0.5 ns early with
placement parasitics, are only 0.03 to 0.21 ns early at global route. ``apb_clk`` is a tree of its own in
the west block, 0.83 to 0.97 ns at the slow corner.

What is not checked
-------------------

The balance is made with placement parasitics at the slow corner only, and global route moves the banks
and the spine by 0.2 to 0.6 ns against the west block. The global route has no margin in the north bank
channel. Hold was repaired after the tree but not after global route, and setup at global route still
fails on the counter increment and the register block. The slice's view mean is taken as the middle of its
two clock tree paths, not as the mean of its registers, and the views are those of the slice before its
short input budgets. Neither ``signoff run`` nor the flat timing of the top with its slices was run on these
databases, and no detailed route was started.
