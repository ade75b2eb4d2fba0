The clock plan of release 1.1
=============================

Release 1.0's trees carry ``sg13g2_buf_16`` on every node, down to leaves that drive four registers: no
configuration gave the tree builder a cell list, and it took the kit's largest buffer. The power breakdown of
release 1.0 (``power-01-breakdown.rst``) puts the clock network at half of every level and the tree cells at
9.0 mW of the slice's 23.9 mW. This record plans the tree's cells by level, tries the plans at the clock tree stage
and gives the runs that built the plan to the end.

How the trials were judged
--------------------------

Every slice trial starts from release 1.0's placed database (``3_place.odb`` of the release build) and runs the
flow's clock tree stage with one change. A scratch script, not committed, then reads the tree on placement
parasitics: the number of tree and hold buffers, the clock latency to the registers, worst setup and hold, the
standard-cell area, and the power of the clock cells from the timer at the typical corner with a default input
activity of 0.1. That power figure is not sign-off's, which uses the bench's activity; only its differences between
trials count. Placement parasitics also miss the routed wire of the clock nets, and that is what the first routed
trial found (run slice-43, below).

Trials at the slice's clock tree stage
--------------------------------------

Clock power and latency from the scratch judge; hold buffers are those that the stage's repair inserted.

======  ===========================================  ============  ============  ============  ============
Trial   Cells given to the tree builder, and after   Hold buffers  Latency (ns)  Clock power   Cell area
                                                                                 (judge)       (um2)
======  ===========================================  ============  ============  ============  ============
base    none given (the builder takes buf_16)        155           0.62 to 1.85  12.1          542,021
c1      root buf_16, list buf_2/4/8, sinks buf_4     453           0.64 to 2.19  8.33          514,081
c3      root buf_8, list buf_4, sinks buf_2          1,047         0.69 to 2.70  4.97          504,253
s1      buf_16, then leaves buf_4, branches buf_8    145           0.62 to 1.89  5.98          492,325
s2      buf_16, then leaves buf_2, branches buf_4    230                         4.33          481,750
s3      buf_16, then leaves and branches buf_4       251                         4.94          488,148
s4      s1 with the delay buffers at buf_8           150                         5.56          491,537
======  ===========================================  ============  ============  ============  ============

Giving the builder the small cells (c1, c3) builds a wider tree: later and more spread latency, and three to seven
times the hold buffers, which cost power and cells of their own. Building the tree on ``buf_16`` and sizing it
afterwards (s1 to s4) keeps the builder's balance, the latency and the hold buffers of the base, and takes the same
share of the clock power. Naming ``buf_16`` to the builder explicitly (``-root_buf``, ``-buf_list``,
``-sink_clustering_buffer``) builds the same tree as leaving it out, and the flow now names it, so that the tree
does not depend on the builder's choice. The builder clusters sinks only on nets of more than 200 sinks (a fixed
limit in the tool), so the leaves of the smaller gated nets hold four or five registers each.

The first routed trial (run slice-43) took s4's fixed sizes to the end: leaves ``buf_4``, branches and delay buffers
``buf_8``. Its last repair ended at +0.280 ns setup and +0.031 ns hold, and ``signoff run`` failed ``clocks`` on
clock slew: 245.62 ps at the typical corner against 150 ps, on 54 of the 4,983 register clock pins. All checks
before LVS that were run passed; its DRC result and power were not read. The failing pins sit on leaves of the
ungated register tree (``core_clk``, 179 sinks, which the builder clustered), whose pins lie up to about 470 um
apart. One such leaf had 0.141 pF of routed wire, about 0.3 fF per um of its pins' half-perimeter, on a ``buf_4``.

The plan: cells by level and reach
----------------------------------

``flow/common/clock_sizes.tcl`` runs in the clock tree stage after the builder and before the tree is timed again.
It sizes each leaf, branch and delay buffer to the first cell of a list whose reach covers the net that the buffer
drives, measured as the half-perimeter of the net's pins in um. The roots (``clkbuf_0_*``) and nets beyond the last
reach keep ``buf_16``. At 0.3 fF of routed wire per um of reach, ``buf_4`` drives about 60 fF within 150 um and
``buf_8`` about 120 fF within 350 um, which keeps a routed clock net near 100 ps of slew at the typical corner,
against the bar of 150 ps. The fanout limit of 8 is the builder's cluster size and is not changed.

====================  ====================================  ========================================
Level                 Slice (``flow/ete_slice/config.mk``)  Top (``flow/ete_top/config.mk``)
====================  ====================================  ========================================
root, trunk, split    buf_16                                buf_16 (trunk, taps' split cells)
branch, delay buffer  buf_8 within 350 um, else buf_16      the same
leaf                  buf_4 within 150 um, buf_8 within     the same
                      350 um, else buf_16
tap balance cells     none                                  unchanged (``dlygate4sd3_1``, ``buf_2``)
tap buffers           none                                  unchanged (``buf_8``)
====================  ====================================  ========================================

At the top the tree below the taps is built on ``buf_16`` (``CTS_BUILD_CELL``, given to the builder by
``flow/ete_top/clock_trunk.tcl``) and sized by ``flow/ete_top/clock_balance.tcl`` before the long last-level nets
are split and the taps balanced, so that the balance sees the sized tree.

In the slice at the clock tree stage the plan gives 670 leaves of ``buf_4``, 393 of ``buf_8`` and 56 of ``buf_16``;
683 branches of ``buf_8`` and 3 of ``buf_16``; and the 67 delay buffers at ``buf_8``.

Two further changes at the tree stage
-------------------------------------

The translation macros are clocked early. The builder balances each SRAM clock pin with the registers through a
chain of ``delaybuf`` cells. ``flow/common/macro_clock.tcl`` (``MACRO_CLOCK_EARLY``, slice only) removes that chain
in front of each macro's ``A_CLK``, so the macros see the clock about 0.4 ns after the root. The macros' read path is
the slice's longest, and an early macro clock gives it more of the cycle and eases the hold of the registers that
feed the macros:

======================  ================  ============  ==================  ==============  =============  =======
Trial (sized tree)      delaybufs gone    Hold buffers  Port buffers gone   Setup (ns)      Hold (judge)   Cells
======================  ================  ============  ==================  ==============  =============  =======
s8, chain kept          0                 174           22                  +0.798          -0.104         21,752
s7, macros early        15                82            18                  +1.504          -0.038         21,649
======================  ================  ============  ==================  ==============  =============  =======

A port buffer behind a hold buffer goes. Where hold repair has put a delay cell right after an input port's
buffer, ``flow/common/hold_ports.tcl`` (``HOLD_PORT_FOLD``) removes the port buffer when the port drives only that
buffer and the buffer drives only the delay cell, so the delay cell takes the port. At the top's tree stage that
removed 328 buffers with hold unchanged. A broader rule, which also removed port buffers in front of wire and
fanout buffers, left 3.77 ns of slew and new hold violations and was dropped.

The slice's last repair now keeps 0.07 ns of hold (``ECO_HOLD_MARGIN``) instead of 0.05 ns, since the routing of
run slice-43's last repair took hold from +0.050 ns to +0.031 ns.

Top trials at the tree stage
----------------------------

From release 1.0's placed top with release 1.0's slice views (judge as above):

=======  ===============================  ===================  ============  ===========  ==============
Trial    Sizing                           Split buffers        Hold buffers  Clock power  Area at the
                                                                             (judge)      tree (um2)
=======  ===============================  ===================  ============  ===========  ==============
release  none                             38                   608           16.1         481,344
t1       leaves buf_4, branches buf_8     103                  867           8.6          451,983
t3       branches buf_16 only             not read             743           not read     459,159
t4       by reach, as the slice           42                   not read      not read     not read
=======  ===============================  ===================  ============  ===========  ==============

Fixed small leaves (t1) needed 65 more split buffers on the long last-level nets and 259 more hold buffers; the
reach rule (t4) keeps the split close to the release's. A trial with the banks' clock lead at 1.0 ns, against the
309 hold buffers that feed only the membership banks, was started and its result not read.

The runs to the end
-------------------

Runs slice-44 and top-40 are ``make signoff NUM_CORES=8`` in a fresh clone of commit 94b8370 with an empty build
folder (the plan above, slice and top).

The slice (run slice-44) took the tree stage as trial s7: 15 delay buffers removed in front of the macros, 82 hold
buffers, 18 port buffers removed. Its global route read +0.297 ns setup and +0.020 ns hold, and its last repair
went from +0.044 / +0.022 ns on the extraction to +0.340 / +0.060 ns once routed, with 131 more hold buffers.
``signoff run`` passed every check but ``record`` (the figures differ from release 1.0's, as they should), and
``signoff run --only placement,power,slack,routing --record`` wrote its figures to ``runs/signoff.csv``:

==================================  ===============  ===============  =========
Slice, sign-off's figures           Release 1.0      Run slice-44     Change
                                    (slice-42)
==================================  ===============  ===============  =========
power (typical, bench activity)     23.877 mW        19.711 mW        -17.4%
standard-cell area                  544,585 um2      499,067 um2      -8.4%
setup slack (slow)                  +0.024 ns        +0.405 ns
hold slack (fast)                   +0.047 ns        +0.051 ns
clock slew (typical)                97 ps            86.6 ps
IR drop, VDD / VSS                  0.12% / 0.09%    0.125% / 0.077%
placed cells                        21,935           21,945           +10
==================================  ===============  ===============  =========

``make slice-power`` on that run gives the tree cells 3.81 mW (7.11 mW in release 1.0), the delay buffers 0.66 mW
(1.47 mW) and the register clock pins 3.69 mW (3.72 mW); the clock network with the register pins falls from 12.29
to 8.17 mW (``runs/power-02-slice.txt``).

The placed cells did not fall: the tree keeps its count by design, and the last repair's hold margin of 0.07 ns
took 131 hold buffers (213 in all, against 168). 168 of the 213 sit on scan inputs, each where a chain passes
between registers of two clock trees; at the tree stage, 40 of the 49 such buffers followed a register of the
ungated tree, which reaches its registers earlier than the trees behind the clock gates.

The top's first run (top-40) stopped in the second round of its last repair: the fanout count crashed the tool
(signal 11 in ``CheckFanouts::check``) in the check that ends the round early when the first round has left
nothing to repair, which the first round's result reached here for the first time (+0.529 ns setup, +0.029 ns
hold, 2 pins over the fanout limit). The same crash came back on a copy of that database, and not when a fanout
report ran before the count, which ``flow/common/eco.tcl`` now does (commit 2b7a1a1). The build went on at that
commit: the slice's last repair ran again (its input changed), then the top's.

That build (top-41) was lost when its runs were stopped, before the top had a figure. The top of the
clock plan was then laid out with the slice's membership-order repair, in runs slice-45 and top-42 and in the release
run slice-46 and top-43 (``slice-45-late-answers.rst``). ``make top-power`` on top-43 (``runs/power-02-top.txt``,
and ``runs/power-02-slice-46.txt`` for its slice):

==================================  ===============  ===============  =========
Top (typical, bench activity)       Release 1.0      Release 1.1
                                    (top-39)         (top-43)
==================================  ===============  ===============  =========
top's own logic                     18.487 mW        16.413 mW        -11.2%
its clock network with pins         8.954 mW         7.043 mW         -21.3%
its leaf clock buffers              1.622 mW         0.721 mW
its repair buffers                  2.214 mW         2.056 mW
each slice                          23.877 mW        19.837 mW        -16.9%
whole strip                         113.997 mW       95.760 mW        -16.0%
==================================  ===============  ===============  =========

The slice's figure includes its new waiting register, which the slice alone puts at +0.126 mW (19.711 mW in
slice-44). The top's own cells fell from 25,728 to 25,397 placed cells, and its standard-cell area from
500,952 um2 to 463,205 um2 (-7.5%).
