The top's taps balanced again on the routed clock, and antennas that diodes leave
==================================================================================

In run top-35 the four slices' ``core_clk`` pins arrived 0.227 ns apart at the slow corner in the hand-off views,
against 0.032 ns in top-31 (``runs/cells-01-growth.rst``, The slices' clock pins at the top). The taps' delay cells
are set once, after the tree, on placement estimates (``flow/ete_top/clock_balance.tcl``), where the groups stood
within 0.12 ns; routed, the trunk east of slice 0 came out about 0.1 ns slower. This record follows the fix, the
clean checkout that ran it (runs slice-40 and top-36), the antenna violation that run ended with, and the fix of
that on top-36's routed database (run top-37).

The fix: the taps balanced again in the last repair
---------------------------------------------------

``flow/ete_top/eco_clock_balance.tcl`` runs in the first round of the top's last repair (``flow/common/eco.tcl``,
hook ``ECO_CLOCK_BALANCE_TCL``), after the extraction is read and before any repair. It finds the taps by name
(``clk_tap_*``), times each group as the tree stage does (the mean late arrival at its sinks, a slice counted with its
slow view's own latency; ``flow/ete_top/clock_groups.tcl``, now shared by both), takes the latest group other than
the banks as the goal (the banks ``BANK_CLOCK_LEAD`` ahead of it), and puts ``sg13g2_buf_2`` cells in front of each tap
that is more than half a step early. The step, 0.118 ns, is that cell's mean delay in the chains as routed. Cells are
only added: taking one out of a late chain (``remove_buffers``) stopped the incremental global route on GRT-0703 in a
trial. The repair then sees the clocks as they will be routed.

Its own lines in top-36 (mean arrival at the slow corner, with the SDC's 5% derate; ns)::

  Group                before   after   cells added
  west (256 sinks)     4.597    4.815   2
  spine0 (33)          4.564    4.784   2
  slice0               4.479    4.797   3
  spine1 (12)          4.662    4.783   1
  slice1               4.587    4.808   2
  spine2 (11)          4.803    4.803   0   (the goal)
  slice2               4.678    4.800   1
  spine3 (6)           4.738    4.858   1
  slice3               4.715    4.836   1
  spine0_gated (64)    4.665    4.787   1
  west_gated (3,060)   4.530    4.750   2
  banks 0 to 7         3.995 to 4.221   4.234 to 4.342   13 in all (goal 4.303)

These are the same before-figures that a test session read on top-35's routed database: up to the last repair,
top-36 is top-35's layout (the tree stage's own lines are the same, and the repair's first line, -0.027 ns of setup
and -0.474 ns of hold, equals top-35's).

Clean checkout at c7a7e46 (runs slice-40 and top-36)
----------------------------------------------------

``make signoff`` ran in a fresh clone of c7a7e46 (branch ``tapbal``: the fix above and the Makefile listing it as an
input of the last repair alone) with an empty build folder, NUM_CORES = 8, alone on the machine, 07:50 to 12:10 UTC
(``runs/top-36-make-signoff.txt``). It printed MAKE SIGNOFF FAIL: the slice signed off with the figures of slice-39,
and the top failed sign-off's ``antenna`` check and the strict antenna deck on one net, besides the locked goal.

The top's last repair, against top-35:

=====================================  =====================  =====================
Stage (setup WNS / hold WNS, ns)       top-35                 top-36
=====================================  =====================  =====================
round 1, before repair (extracted)     -0.027 / -0.474        -0.027 / -0.474
after the tap balance (estimated)      (none)                 -0.035 / -0.497
round 1, after repair (estimated)      +0.197 / +0.029        +0.372 / -0.046
round 1, after routing                 -0.001 / +0.037        +0.200 / -0.003
round 2, hold delay cells              5                      14
round 2, after routing                 +0.162 / +0.050        +0.191 / +0.042
sign-off                               +0.162 / +0.050        +0.191 / +0.044
=====================================  =====================  =====================

=====================================================  ===============  ===============
Sign-off and own checks at the top                     top-35           top-36
=====================================================  ===============  ===============
slices' ``core_clk`` pins, spread (views)              0.227 ns         0.042 ns
membership banks' clock pins, spread (views)           0.216 ns         0.117 ns
top's registers, spread (views)                        1.307 ns         1.280 ns
port skew (sign-off)                                   0.320 ns         0.319 ns
clock slew at the typical corner (sign-off)            60 ps            64 ps
placed cells in the top                                25,637           25,726
flat timing, worst setup / hold                        +0.162 / +0.047  +0.191 / +0.047
antenna (sign-off), strict deck                        pass, pass       1 net, fail
=====================================================  ===============  ===============

The spreads are the slow corner's, from the hand-off views, without the derate. In top-36 the slices' pins arrive
at 2.723 to 2.765 ns, and the mean arrival at the top's registers, from which the port budgets count, moved from
4.322 ns to 4.520 ns: the chip's tree must bring its registers 0.2 ns later. Sign-off's port skew stayed where it
was: it is not the spread of the slices' pins. Flat timing shows the balance at the slow corner only: the mean
clock arrival at each slice's registers, against the top's, is +0.162, +0.134, +0.137 and +0.177 ns there (0.043 ns
apart), and +0.100, +0.117, +0.155 and +0.198 ns at the fast corner (0.098 ns apart), since the added ``buf_2`` cells
and the trunk's wires scale differently between the corners. Every other own check passed: flat timing in both
modes at both corners, four-state, scan shift, the strip check (53.9%, 113,466 placed cells), the views, both port
checks and every failing case.

The antenna violation
---------------------

Sign-off's ``antenna`` check and the strict deck both found one net: the scan net
``u_counters/g_slice[0].g_counter[14].value[24]`` runs about 400 um on Metal2 into the scan input of
``u_bank_arbiter/g_bank[5].lane_data[15]`` (ratio 354 against 200; the deck read 356.7). The second round of the
last repair lays every signal net again, and its antenna loop (``check_antennas``, ``repair_antennas``,
``detailed_route``, three rounds) put one diode beside that register in each round; the three diodes stand in the rows
next to it, and the violation stayed. The checker credits a diode only where it joins the gate's wire at Metal2 or
below, so each of the three was joined to the net by a higher metal (the routes of the diodes were not drawn). The loop ends after three rounds and the repair went on, so the miss came to light
only at sign-off.

Fix (``flow/common/antenna_split.tcl``, called by the last repair after the three rounds where a violation is left):
a buffer (``ECO_ANTENNA_BUFFER``, ``sg13g2_buf_2`` unless set) goes in front of each pin that still breaks a rule,
halfway to the nearest other pin of its net (the diodes aside; the first trial took a diode 5 um away as that pin),
so that the long wire ends at the buffer. The buffer is legalised with every other cell locked, its nets are routed
again globally and in detail, and the diodes' rounds run again. Two trials on top-36's routed database (a scratch
driver outside the repository that loads the second round's routed result, removes the fillers and calls the same
procedures with the repair's routing arguments):

- laying every signal net again after the split, as the repair does: the split net passed, and 7 other nets broke a
  rule;
- routing in detail with every other wire kept, then the diodes' rounds: 2 violations after the split, 1 after the
  first round of diodes, none after the second.

The second is the code in the repository. Its routed result, through the final stage and GDS of the flow's own
commands, is run top-37 (``runs/top-37-signoff.txt``). On it sign-off passed 29 checks, ``antenna`` among them, with
setup +0.190 ns, hold +0.044 ns, port skew 0.320 ns and clock slew 64 ps; ``goals`` stayed open on the locked
formula, and ``record`` failed on one figure: 352 excepted endpoints against the 348 recorded (top-33's figures, which
``runs/signoff.csv`` holds); the split added one buffer and four diodes. The four are one pin counted four times:
sign-off's timing audit of top-37 (``timing/func`` and ``timing/shift`` at the slow corner) lists one timed endpoint
that top-36's does not, ``ANTENNA_131/A``, and the reset ports' ``set_max_delay`` and ``set_false_path -hold``
(``sdc/ete_top_ports.tcl``) each cover five endpoints against four, in both modes. ``ANTENNA_131`` is a protection
diode that the diodes' rounds after the split put on the net of the port ``core_rst_n`` (with the input buffer
``wire7690`` its only other pin), read from top-37's final database; the Verilog netlists of top-36 and top-37 differ
only in the split's buffer. So the count rose by the diode's input pin on a reset port's net, timed under both of
that port's exceptions in each mode, and no path or exception changed. ``record`` printed the item as failed with
a tolerance of 0.02, though 352 lies 1.1% above 348; its help page gives 2% for the main figures and no other rule
for this one, so how the item is judged was not read further, and the figure is recorded again after the clean
checkout that takes the split. The strict antenna
deck passed (none over 220, the four inputs inside the translation macros at 200.1), and flat timing passed in both
modes at both corners (setup +0.190 ns, hold +0.047 ns). The top holds 25,731 placed cells, 5 more than top-36 (the
buffer and four diodes).

Clean checkout at db71886 (runs slice-41 and top-38)
----------------------------------------------------

The branch was merged into the main line (db71886, flow files only) and ``make signoff`` ran in a fresh clone of
that commit with an empty build folder at NUM_CORES = 8, 13:22 to 16:42 UTC (``runs/top-38-make-signoff.txt``). It
printed MAKE SIGNOFF OPEN: every item passed but the top's sign-off, which is open only on the locked goal, with
``record`` passing (348 excepted endpoints, as recorded). The slice's final DEF is byte for byte that of slice-39 and
slice-40, and the top's global routes are those of top-36 (the same route guide).

In the last repair's first round the tap balance added 28 delay cells (goal 4.803 ns, banks 4.303 ns), as in top-36.
The second round's three rounds of diodes left the one scan net of top-36; the split put a ``sg13g2_buf_2`` 404 um
along it, one round of diodes added one diode, and no violation was left. Unlike in top-37, no diode went onto the
``core_rst_n`` port net, so the excepted-endpoint count stayed at 348. The final Verilog netlist is that of top-37;
the routes and diodes differ from it.

=============================================  ==============  ==============  ==============
Figure                                         top-35          top-36          top-38
=============================================  ==============  ==============  ==============
setup, slow corner (sign-off)                  +0.162 ns       +0.191 ns       +0.191 ns
hold, fast corner (sign-off)                   +0.050 ns       +0.044 ns       +0.044 ns
slices' clock pins apart, slow (views)         0.227 ns        0.042 ns        0.042 ns
slices' clock pins apart, fast (views)                                         0.094 ns
mean arrival, top's registers, slow (views)    4.322 ns        4.520 ns        4.520 ns
port skew (sign-off)                           0.320 ns        0.319 ns        0.319 ns
antenna (sign-off, strict deck)                pass            fail (1 net)    pass
placed cells in the top                        25,637          25,726          25,728
=============================================  ==============  ==============  ==============

The same build also ran ``signoff run --release`` at both levels (``runs/slice-41-release.txt`` and
``runs/top-38-release.txt``). The main line's figures are now those of this run.

Not checked
-----------

Top-37 is no clean checkout: it is top-36's build with the split applied by the scratch driver, not by the last
repair's own call; top-38 is that call inside the flow. The hand-off views were not written again for top-37. The tap balance adds cells only, so a group that routes late is not brought back;
in top-36 the latest group (spine2) set the goal and none lay over it by more than 0.055 ns.
