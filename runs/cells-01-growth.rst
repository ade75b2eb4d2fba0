Cell count from synthesis to the routed strip
=============================================

The strip synthesizes to 81,851 standard cells (4 x 15,988 in the slice and 17,899 in the top, macros
aside), close to the specification's estimate of about 82,000 placed cells. The clean checkout's routed strip
holds 113,816 (4 x 22,452 in slice-27 and 24,008 in top-11). The README's 116,895 is the same count on
slice-26 and top-12. To find where the 32,000 cells come from, we put every instance of every stage database
of slice-27, top-11 and slice-29 into a class, by its master, by its place in the clock network and by the
name that the tool that made it gives it (``flow/common/cell_classes.tcl``)::

  CELL_DB=build/ete_slice/results/ihp-sg13g2/ete_slice/eco/6_final.odb \
    openroad -no_init -exit -threads 1 flow/common/cell_classes.tcl

With ``CELL_SDC`` and, for each corner, ``CELL_LIBERTY_<corner>`` and ``CELL_SPEF_<corner>`` set, the script
also reads the slack at every repair and hold buffer. Without ``CELL_DB`` it reads ``COUNT_STAGE`` from the
flow's results, as ``cell_count.tcl`` does.

Classes
-------

=============================  ==================================================================================
Class                          Recognised by
=============================  ==================================================================================
registers                      ``sg13g2_sdf*`` (scan) and ``sg13g2_df*`` (plain)
clock gates                    ``sg13g2_slgcp_1``
logic                          any other master under a synthesis name (``_1234_``, or one holding ``$``)
synthesis buffers              a buffer under a synthesis name
ties, antenna diodes           ``sg13g2_tie*``; ``sg13g2_antennanp`` (``ANTENNA_*``, ``slice_diode_*``)
clock tree                     buffers and inverters met on the way back from a ``CLK``, ``A_CLK`` or slice
                               ``core_clk`` pin: ``clkbuf_*`` (tree), ``delaybuf_*`` (latency balancing),
                               ``clk_trunk_*`` and ``clk_tap_*`` (the top's trunk), ``clk_delay_*`` (its tap
                               delays), ``wire*`` (clock wire repair)
clock dummy loads              ``clkload*``, whose outputs are open
hold buffers                   ``hold*``
setup repair buffers           ``rebuffer*``, ``split*``, ``clone*``
design-rule repair buffers     ``fanout*``, ``wire*``, ``max_length*``, ``load_slew*``, ``max_cap*``
port buffers                   ``input*``, ``output*``
other                          anything else, printed with examples
fillers, tap cells             not placed cells
=============================  ==================================================================================

No instance fell into ``other`` at any stage, no clock-network cell carried a name outside the clock classes,
and the latch and tap classes stay empty (the kit has no tap cell, and ``flow/common/tapcell.tcl`` only cuts
rows). The script's placed count agrees with the strip check's at the final stage.

Slice (slice-27)
----------------

Stages are ``base/1_synth`` to ``base/5_route``, then ``eco/5_route`` and ``eco/6_final``.

============================  =========  =========  =========  =========  =========  =========  =========  =========
Class                         synth      floorplan  place      cts        grt        route      eco route  final
============================  =========  =========  =========  =========  =========  =========  =========  =========
plain registers               4,983      0          0          0          0          0          0          0
scan registers                0          4,983      4,983      4,983      4,983      4,983      4,983      4,983
clock gates                   62         62         62         62         62         62         62         62
logic                         10,032     10,032     10,032     10,032     10,032     10,032     10,032     10,032
synthesis buffers             902        0          0          0          0          0          0          0
tie cells                     9          4,490      562        562        562        562        562        562
antenna diodes                0          0          0          0          58         84         138        138
clock tree (``clkbuf``)       0          0          0          1,908      1,908      1,908      1,908      1,908
clock dummy loads             0          0          0          469        469        469        469        469
clock latency (``delaybuf``)  0          0          0          60         60         60         60         60
hold buffers                  0          0          0          190        190        190        258        258
setup repair buffers          0          0          0          0          0          0          0          0
design-rule repair buffers    0          0          3,400      3,399      3,490      3,490      3,518      3,518
port buffers                  0          0          462        462        462        462        462        462
placed cells                  15,988     19,567     19,501     22,127     22,276     22,302     22,452     22,452
fillers                       0          0          0          0          0          113,976    113,446    113,446
SRAM macros                   2          2          2          2          2          2          2          2
============================  =========  =========  =========  =========  =========  =========  =========  =========

Slice-29 follows the same counts up to the floorplan. Its flow put 186 more ``wire`` buffers in at placement
(3,583 design-rule buffers), and its tree, with a 100 um cluster diameter and balanced levels, has 1,841
``clkbuf``, 424 dummy loads and 59 ``delaybuf``. It ends with 247 hold buffers, 3,689 design-rule buffers,
150 diodes and 22,511 placed cells.

Top (top-11)
------------

============================  =========  =========  =========  =========  =========  =========  =========  =========
Class                         synth      floorplan  place      cts        grt        route      eco route  final
============================  =========  =========  =========  =========  =========  =========  =========  =========
plain registers               3,530      0          0          0          0          0          0          0
scan registers                0          3,530      3,530      3,530      3,530      3,530      3,530      3,530
clock gates                   97         97         97         97         97         97         97         97
logic                         12,219     12,219     12,219     12,219     12,219     12,219     12,219     12,219
synthesis buffers             2,029      0          0          0          0          0          0          0
tie cells                     24         2,404      300        300        300        300        300        300
antenna diodes                0          0          0          0          252        316        410        410
clock tree (``clkbuf``)       0          0          0          1,397      1,397      1,397      1,397      1,397
clock dummy loads             0          0          0          81         81         81         81         81
clock latency (``delaybuf``)  0          0          0          4          4          4          4          4
clock trunk and taps          0          0          0          35         35         35         35         35
clock tap delays              0          0          0          138        138        138        138        138
clock wire buffers            0          0          0          2          2          2          2          2
hold buffers                  0          0          0          865        865        865        1,166      1,166
setup repair buffers          0          0          3          28         28         28         28         28
design-rule repair buffers    0          0          3,100      3,097      3,276      3,276      3,336      3,336
port buffers                  0          0          1,265      1,265      1,265      1,265      1,265      1,265
placed cells                  17,899     18,250     20,514     23,058     23,489     23,553     24,008     24,008
fillers                       0          0          0          0          0          327,066    325,268    325,268
SRAM macros                   8          8          8          8          8          8          8          8
slices                        4          4          4          4          4          4          4          4
============================  =========  =========  =========  =========  =========  =========  =========  =========

The last repair's own count of hold buffers is wrong: it reports ``Inserted 38 hold buffers`` in the slice and
``Inserted 18 hold buffers`` in the top, while the databases gain 68 and 301 ``hold*`` cells. The column
``Buffers`` of its table restarts as it goes, so we count from the databases.

Growth and its causes
---------------------

Logic, registers and clock gates keep their synthesis count to the end, since every later step only sizes
them. The whole growth is in cells that the physical flow adds, and the estimate of 82,000 counted none of
them:

========================================  ======  ======  ======
From synthesis to final                   Slice   Top     Strip
========================================  ======  ======  ======
ABC's buffers removed at the floorplan    -902    -2,029  -5,637
tie cells                                 +553    +276    +2,488
design-rule repair buffers                +3,518  +3,336  +17,408
port buffers                              +462    +1,265  +3,113
clock tree, dummy loads, trunk and taps   +2,437  +1,657  +11,405
hold buffers                              +258    +1,166  +2,198
setup repair buffers                      0       +28     +28
antenna diodes                            +138    +410    +962
all                                       +6,464  +6,109  +31,965
========================================  ======  ======  ======

The floorplan removes ABC's buffers and gives every tied pin a cell of its own, and ``ties.tcl`` then shares them
eight to a cell. 562 cells for the 4,486 pins it shares is the least that the kit's fanout limit of eight allows,
and the kit has no register without a reset::

  [INFO RSZ-0042] Inserted 4202 tie sg13g2_tiehi instances.
  [INFO RSZ-0026] Removed 902 buffers.
  ties: sg13g2_tiehi 4202 cells for 4202 pins, now 526

Design-rule repair at placement is the largest step. The Liberty's ``default_max_fanout`` of 8, which
sign-off also checks, turns every wide net into a tree of ``buf_1``. In the slice 2,720 of the 3,518 are
``fanout*`` buffers, 746 ``wire*`` and 52 ``load_slew*``::

  [INFO RSZ-0034] Found 537 slew violations.
  [INFO RSZ-0035] Found 357 fanout violations.
  [INFO RSZ-0036] Found 123 capacitance violations.
  [INFO RSZ-0038] Inserted 3400 buffers in 781 nets.

Counted from each tree's root to its sinks, the slice's repair trees hold 3,518 buffers where the fanout limit
alone needs 2,109. The largest are ``scan_en`` (881 buffers for 5,050 sinks, at least 721) and the reset (165 for
937, at least 133). In the top they are ``scan_en`` (634, at least 510), ``core_reset_n`` (403, at least 327) and
the register address bit ``cmd_addr[2]`` (244 for 1,391 sinks), which selects among the 64 counters.

The clock tree is the second. Each of the slice's 62 gated nets gets a tree of its own, and many span the
slice: one hold-buffer entry is 134 registers over about 300 um by 960 um, and the tree builder gives it
49 ``buf_16`` (784 for the 16 entries). The slice's clock cells serve 5,054 sinks with 1,968 buffers where
the fanout limit needs 672, and 498 of them drive two loads. In the top the 64 counters' gated nets, 32
registers each, take 774 buffers. ``clkbuf`` cells are 86,547 um2, 16% of the slice's standard-cell area.

Hold buffers go mostly to macro inputs. In the slice 123 feed only SRAM pins, 72 feed only scan inputs, every one
of them on a scan path from one gated net to another, and 26 follow a port. In the top 526 sit between a frame
port and a slice input, 454 feed only SRAM pins and 89 feed only scan inputs (85 of them between gated nets). The
slice's view asks about 0.5 ns of hold at its ``bm_data`` pins at the fast corner, against 0.0 ns of minimum
input delay at the top's ports.

Cells that serve no function
----------------------------

The script looks for buffers whose only load is another buffer, inverter pairs, buffers with a single load beside
them, under-filled ties, registers read only by a scan input, buffers without loads, repair buffers whose driver
could take their loads (at most eight, all within 100 um), and the slack at every repair and hold buffer (flow
SDC, slow and fast corners; the slice's view parasitics of each corner, the top's single ``6_final.spef`` for
both). It found no unloaded buffer, no register read only through scan, and no pair of ties within 20 um that
could share a cell. The rest:

===============================================================  ========  ======  =====  ========
Candidate                                                        slice-27  top-11  strip  slice-29
===============================================================  ========  ======  =====  ========
clock dummy loads (``clkload*``)                                 469       81      1,957  424
hold buffers with hold slack above their own delay plus 0.05 ns  105       297     717    48
port buffers directly after a hold buffer                        26        480     584    27
port buffers whose only load is one repair buffer                36        16      160    35
design-rule buffers whose driver could take their loads          47        45      233    46
inverter pairs across module boundaries (cells)                  22        0       88     22
setup repair buffers with over 1 ns of setup slack               0         8       8      0
===============================================================  ========  ======  =====  ========

The rows overlap, so together they come to at most about 3,700 cells of the strip. Examples: ``clkload131``
(``inv_1`` on a leaf of ``u_hold/g_entry[9].entry_clock``); ``hold8357`` with 0.438 ns of hold slack and 0.256 ns
of delay; ``hold7265`` beside ``input2968`` on the top's ``bm3_data[62]``; ``input4714`` driving only
``fanout8262``; ``fanout5051``, whose driver would have 7 loads over 65 um; ``u_regs/_2493_`` driving only
``u_decision/_3547_``; ``u_counters/rebuffer6953`` at 4.035 ns of setup slack.

The dummy loads are the one clean case. They only add capacitance to leaf buffers that the tree builder
balances. Building the tree of slice-27's placed database again outside the flow (placement parasitics,
slow corner, hold repaired to 0.05 ns afterwards) shows that ``-dont_use_dummy_load`` leaves the tree as it
was:

==========================================  ======  =======  ========  ===============  =====  ===========
Tree builder settings                       clkbuf  clkload  delaybuf  register clock   hold   clock
                                                                       arrival          cells  fanout
==========================================  ======  =======  ========  ===============  =====  ===========
slice-27's (8 sinks, 50 um diameter)        1,908   469      60        2.213-2.522 ns   125    at most 8
the same, no dummy loads                    1,908   0        61        2.206-2.521 ns   127    at most 8
100 um diameter, no dummy loads             1,841   0        57        2.127-2.453 ns   141    at most 8
100 um, balanced levels (slice-29's)        1,841   425      58        2.131-2.453 ns   125    at most 8
automatic clustering, no dummy loads        1,797   0        50        1.933-2.249 ns   132    17 (29 over)
==========================================  ======  =======  ========  ===============  =====  ===========

So ``-dont_use_dummy_load`` in the slice's ``CTS_ARGS`` and in the top's (``clock_trunk.tcl``) removes 1,957
cells from the strip, about 1.7% of it. The clustering settings move the tree by at most 111 buffers, and
automatic clustering breaks the fanout limit. The tree's size follows from the number and spread of the gated
nets, which is a matter of the RTL and its placement, not of the tree builder's settings.

The other rows need more than a setting. A hold buffer with slack to spare can go only on its own, since its
neighbours on a chain share that slack, and the repair kept 0.05 ns in hand. Folding a port buffer into the
hold buffer in front of it would need sign-off's port check to accept a delay cell as the port's buffer,
which we have not tried. The 526 hold buffers on the top's frame inputs would go with a minimum input delay
at the ``bm`` ports, which the specification does not state and the integration notes would have to give.
The hold buffers that feed only scan inputs (377 in the strip) would need chains ordered by gated net as
well as by placement.

Routed without dummy loads (runs slice-36 and top-32)
-----------------------------------------------------

Commit db6b7b1 (branch ``next``) adds ``-dont_use_dummy_load`` to the slice's ``CTS_ARGS`` and to the top's tree
(``flow/ete_top/clock_trunk.tcl``). ``make signoff`` ran from a fresh clone of it with an empty build folder
(NUM_CORES = 8, 18:03 to about 22:00 UTC), beside the clean checkout of 3e091da (runs slice-35 and top-31), which
has the dummy loads. Cells by ``flow/common/cell_classes.tcl`` on the final databases, figures by sign-off:

===========================================  ==========  ==========  ==========  ==========
Item                                         slice-35    slice-36    top-31      top-32
===========================================  ==========  ==========  ==========  ==========
clock dummy loads (``clkload``)              436         0           74          0
clock tree buffers (``clkbuf``)              1,869       1,869       1,445       1,422
antenna diodes                               86          73          1,389       1,340
hold buffers                                 171         168         826         780
design-rule repair buffers                   3,663       3,655       4,275       4,228
placed cells                                 22,395      21,935      25,707      25,465
setup slack, slow corner (ns)                +0.037      +0.024      +0.691      +0.420
hold slack, fast corner (ns)                 +0.024      +0.047      +0.050      +0.049
clock slew, typical corner (ps)              113         97          79          61
port skew of ``core_clk``, slow corner (ns)  0.131       0.136       0.384       0.321
===========================================  ==========  ==========  ==========  ==========

The strip went from 115,287 to 113,205 placed cells (-2,082, 1.8%). The slice's tree kept its 1,869 buffers, as the
trial on the placed database had found. The slice passed sign-off with all 29 checks, its ``record`` check among
them (the figures moved by less than 2%), and the top passed every check of ``signoff run`` but ``goals`` (the
locked formula) and ``record`` (348 excepted endpoints against the recorded 352). Flat timing passed in both modes at
both corners (worst setup +0.286 ns, worst hold +0.047 ns). The strict antenna deck failed on one input::

  FAIL ratio   232.3 from Metal4    at (5751.01, 1297.56) u_slice3/input4652 (sg13g2_buf_1) [2 gate shapes]

``input4652`` is slice 3's input buffer on ``cfg_wdata[17]``. At the top that net, ``net4903``, runs from
``wire4909`` (x = 4030 um) to the pins of slices 2 and 3 (x = 4463 and 5651 um). The diodes across the slices' edge
(``flow/ete_top/slice_diodes.tcl``) gave a slice input none where its net had a diode already, so the diode beside
slice 2's pin was taken for slice 3's pin too, 1,187 um away; a diode protects only the wire that joins it on the
layers built so far. In top-31 the repair had buffered the same configuration nets differently and no pin was left
so. Commit 2664ba8 on ``next`` skips a slice input only where a diode of its net lies within 50 um of the pin; on
top-32's routed database the script then adds 65 diodes, all at slice inputs.

``make signoff`` from a fresh clone of 2664ba8 with an empty build folder (runs slice-37 and top-33, from 21:52 UTC;
``runs/top-33-make-signoff.txt``, written while its last own checks still ran) placed 314 diodes at slice inputs
where top-32 had 249. The slice came out as slice-36 (the same DEF) and passed sign-off with all 29 checks. The top
passed 29 checks of ``signoff run``, failing ``record`` (setup +0.162 ns and 348 excepted endpoints against the
recorded +0.424 ns and 352) with ``goals`` open: setup +0.162 ns at the slow corner, hold +0.050 ns, clock slew
60 ps, port skew 0.320 ns, 25,637 placed cells (113,377 in the strip). The strict antenna deck passed: nothing over
220, four inputs inside the slices' translation macros at 200.1. Its setup margin is 0.53 ns below top-31's; the
first round of the top's last repair began at -0.027 ns and its routing took the repaired +0.197 ns back to
-0.001 ns, which the second round took to +0.162 ns. By 01:40 UTC flat timing had passed in both modes at both
corners, and four-state, scan shift, the strip check, the views, port check 1 and the failing cases had passed;
port check 2 was still running and is not in this record.

The slices' clock pins at the top (run top-33)
----------------------------------------------

In the hand-off views the four slices' ``core_clk`` pins arrive 0.227 ns apart at the slow corner in top-33, against
0.032 ns in top-31. The tree step had left them 0.056 ns apart (4.383 to 4.439 ns with the slice view's latency,
``clock_groups.rpt``), since the taps are balanced once, after the tree, on placement estimates. We read the routed
path to each pin on sign-off's extracted parasitics of both runs at the slow corner (OpenSTA, scratch script outside
the repository; the arrivals carry the SDC's 5% derate, so they lie 5% above the views' figures)::

  Pin                 top-31     top-33
  u_slice0/core_clk   2.717      2.589
  u_slice1/core_clk   2.686      2.695
  u_slice2/core_clk   2.697      2.774
  u_slice3/core_clk   2.720      2.827

The trunk is built alike in both runs (the same nine ``buf_16`` stages on nets of the same length) and reaches slice
0's tap at the same time (5.750 and 5.751 ns). Two things differ. Slice 0's delay chain has one ``buf_2`` fewer in
top-33 (0.936 ns against 1.074 ns): the tree step left it 0.078 ns short of its goal, since ``clock_balance.tcl``
adds a cell only where the step that it has learnt fits within the shortfall plus 0.02 ns. And the four trunk
stages east of slice 0 took 1.150 ns against 1.054 ns, the last two 0.05 ns more each; the stage that feeds slices
2 and 3 drove 0.357 pF against 0.247 pF on a net of the same 1,249 um. Balancing the taps again on the routed
trunk, or on global-route parasitics, has not been tried. Port skew (0.320 ns of 0.5 ns) and flat timing
passed with the spread.

The taps balanced on the extraction (run top-38)
------------------------------------------------

Since db71886 the last repair balances the taps again on the extraction (``runs/top-13-tap-balance.rst``). In the
clean checkout of that commit the slices' clock pins arrive 0.042 ns apart at the slow corner, and the top holds 91
cells more than top-35, by ``flow/common/cell_classes.tcl`` on the final databases (the slice is unchanged, so
top-35's top counts are the strip's less four slices):

==================================  ======  ======  =====
Class (top only)                    top-35  top-38  added
==================================  ======  ======  =====
clock-network cells                 1,609   1,637   +28
hold buffers                        902     946     +44
antenna diodes                      1,405   1,411   +6
other (the repair's second round)   6       20      +14
design-rule repair buffers          4,250   4,249   -1
placed cells                        25,637  25,728  +91
==================================  ======  ======  =====

The 28 clock cells are the tap balance's ``sg13g2_buf_2`` delay cells. Both runs share every stage before the last
repair, so the 44 hold buffers came from the first round's hold repair, which in top-38 starts from clocks that
reach the top's registers 0.20 ns later; which paths needed them was not traced. The "other" cells are the second
round's delay cells and pin buffers and the antenna split's buffer.

Release 1.0 (runs slice-42 and top-39) has the final DEFs of slice-41 and top-38 byte for byte, so these counts are
the release's. The specification of release 1.0 gave them by level under Sizes and budgets, with the 20 "other"
cells counted as what they are: 14 delay cells and 5 slice-pin drivers as hold repair, and the split's buffer as
design-rule repair.

Release 1.1 (runs slice-46 and top-43)
--------------------------------------

``flow/common/cell_classes.tcl`` on the final databases of the release build (``eco/6_final.odb`` of each level),
grouped as in the specification's section Sizes and budgets. The top's 35 cells of the last repair's second round,
19 ``eco_hold`` cells (15 delay cells and 4 ``buf_2``) and 16 ``eco_pin`` drivers (``buf_4``), are counted as hold
repair. Both placed counts equal sign-off's.

======================================  ========  ========  ========  ========
Class                                   slice-42  slice-46  top-39    top-43
======================================  ========  ========  ========  ========
logic, registers, clock gates           15,077    15,474    15,846    15,846
design-rule repair buffers              3,655     3,831     4,250     4,219
setup repair buffers                    2         0         54        72
clock network                           1,936     2,159     1,637     1,607
port buffers                            462       415       1,265     1,155
tie cells                               562       575       300       300
antenna diodes                          73        99        1,411     1,399
hold buffers                            168       435       965       799
placed cells                            21,935    22,988    25,728    25,397
======================================  ========  ========  ========  ========

The strip holds 117,349 placed cells, against 113,468 in release 1.0. Most of the slice's growth is the waiting
register of the late-answer change (110 registers, a clock gate and their multiplexer) and 267 more hold buffers,
nearly all on scan inputs where a chain passes between two clock trees (record of runs slice-45 and top-42,
section The slice). The top lost 110 port buffers, since a delay cell now takes a port that drives only its buffer
(``HOLD_PORT_FOLD``, in The clock plan of release 1.1, section Two further changes at the tree stage). Why the
slice's clock network grew by 223 cells and the top's hold buffers fell by 166 was not traced.

Not checked
-----------

The over-sized repair counted above has not been removed. The dummy loads are gone on the main line since the
branch ``next`` was merged (854977f), and the clean checkout of 3e091da keeps them. The tree
trials ran from a script outside the repository on the placed database, and were not legalised, repaired for
setup or routed, and their clock slew was not measured. The slack figures are the flow's and not sign-off's: they
read the flow's SDC, with ``scan_en`` and ``scan_mode`` free, and the top's fast corner reads the same parasitics
as its slow one. The design-rule buffers counted as removable were judged by fanout and distance only, without
slew or capacitance.
