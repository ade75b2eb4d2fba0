Metal5's estimate, the last repair's extraction factors and the top's long clock nets
=====================================================================================

Top-19 ended SIGNOFF OPEN on three classes: setup (-0.280 ns on one path), clock slew at the typical corner
(583 ps on 30 pins) and electrical limits (two register outputs over 300 fF, one pin 1 ps over its slew limit).
This record reads each of them on top-19's databases and sign-off outputs, gives the cause, and the fixes that
went into commit 8371281 together, and the two that followed from its runs (f20d966 and fa7309d).

Setup: the read multiplexer in the west block
---------------------------------------------

Sign-off's path (func, slow corner)::

  u_regs.table_addr[11]/Q        sdfrbpq_1    15 fF   0.376 ns
  fanout5038/X                   buf_4       291 fF   0.489
  u_bank_arbiter/fanout5012/X    buf_2       349 fF   0.950
  u_bank_arbiter/_2968_/Y        inv_8       304 fF   0.600
  ... three buf_1 stages                              1.33
  u_bank_arbiter/_3562_/Y        o21ai_1     101 fF   1.302   slew 1.530 ns
  u_bank_arbiter/_3574_/Y        nand4_1      77 fF   1.789   slew 1.506 ns
  _0963_, _0964_                                      0.51
  slack -0.280 ns

The same path on top-19's global-route database, with the flow's estimates at the slow corner, read +1.716 ns:
``_3562_`` drove 42 fF there and ``_3574_`` 35 fF. None of the cells had moved between global route and the
final database. The two nets are 339 um and 254 um long, almost all on Metal5 once routed.

Fitting sign-off's nominal extraction of each net against its routed length by layer (7,769 top nets over 50 um,
and 6,876 slice nets) gives:

==========  ===========================  =====================  ======================
Layer       kit estimate (setRC), fF/um  top-19 extracted       slice-31 extracted
==========  ===========================  =====================  ======================
Metal2      0.169                        0.09 to 0.11           0.13 to 0.14
Metal3      0.183                        0.19                   0.16 to 0.17
Metal4      0.166                        0.12 to 0.13           0.17
Metal5      0.086                        0.19 to 0.20           0.16
==========  ===========================  =====================  ======================

(least-squares fit over all nets, and the median of nets with over 80% of their length on one layer; both are
given where they differ.) Every layer but Metal5 reads at or under the kit's estimate. Global routing puts the
long nets on Metal5, so every estimate after global route, and the repair there, saw them at half their load.
The two register outputs over 300 fF are the same case: ``u_spine.lookup_vid[44]`` drove 1,619 um of wire (413 um
on Metal5) and ``u_bank_arbiter/g_bank[6].read_data[40]`` 1,378 um (1,053 um on Metal5). The slew miss (2.508 ns
against 2.507 ns at ``wire8361/A``) is on ``lookup_vid[44]``.

Fix: ``flow/common/layer_rc.tcl`` estimates Metal5 at 0.18 fF/um, between the two designs' extracted values, at
both sign-off corners (times 1.12 and 0.88). Since commit fa7309d the value is given by ``METAL5_CAPACITANCE``, which
only the top sets (run slice-32 below). The top's setup repair at global route keeps 0.5 ns in hand instead
of 0.3 ns for what stays between global and detailed routing.

The last repair's extraction
----------------------------

The last repair (``flow/common/eco.tcl``) extracts at the slow corner, then the fast one, repairs, routes, and
extracts both again. Its log read -1.086 ns after routing, where sign-off then read -0.280 ns. On one net, sign-off's
extraction gives 0.0880 pF, and the repair's own SPEF files gave 0.1120 pF (slow) and 0.0691 pF (fast). A test on
the slice's final database, extracting at slow, fast, slow, fast in one session, gave 1.12, 0.786, 1.273 and 0.786
times the nominal capacitance: ``adjust_rc`` scales by the ratio of the factor it is given to the one it was last
given, also after a fresh extraction. So the repair's hold repair worked on fast-corner capacitance 11% light, and
its report after routing read the slow corner 14% heavy. ``extract_corner`` now gives the wanted factor times the
last one given; the same test then gave 1.12, 0.88, 1.12 and 0.88. The sign-off views and the timing reports
extract one corner first (views: one corner a session), so their slow figures were right; the timing report's fast
corner was 11% light too.

Clock slew: a last-level net 650 um wide
----------------------------------------

The 30 pins over 150 ps all sit below one net, ``clknet_3_1_0_clk_tap_net_west7733``: a third-level buffer at
(800, 582) drove three leaf buffers and two registers at up to (1095, 245) and (392, 245), and a dummy load. Routed,
the net was 2,625 um long (1,365 um on Metal3, 851 um on Metal5), about 2.4 times its Steiner length, round the
membership banks. The tree builder's log says why the net is so wide::

  [INFO CTS-0019]  Total number of sinks after clustering: 51.
  [INFO CTS-0032]  Stop criterion found. Max number of sinks is 8.

It stops dividing the west tap's region (1.36 by 1.21 mm) once a region holds 8 clusters, so each last region was
about 340 by 600 um. Placement estimated 0.28 ns of slew at the far pins at the typical corner, global route
0.94 ns, and sign-off read 0.58 ns. 16 other last-level nets of the west tap, the spine and the core bridge read over
0.12 ns at the slow corner on placement estimates; they stayed under 150 ps once routed, but with less margin.

``repair_clock_nets`` only treats the net from the clock's source pin to the root buffer, so it cannot help here.
Fix: ``flow/ete_top/clock_split.tcl``, run after the tree and before the taps are balanced. Each net that the tree
builder made and whose slowest load reads over 0.12 ns at the slow corner gets one ``buf_16`` for each group of
its loads over 150 um from its driver, halfway from the driver to the group's centre; new nets are judged the same
way, for up to three rounds. On top-19's clock-tree database it put in 50 buffers and left no load of the tree's
nets over 0.113 ns at the slow corner on estimates. The taps are balanced after it, so each group's mean latency
counts the buffers.

Run top-20: the top alone, on slice-31's views
----------------------------------------------

Commit 8371281's top flow ran from top-19's placement (the placement's inputs had not changed) at 6 threads,
with slice-31's views. Sign-off ran its slack, clocks and electrical groups on it.

=========================================  ======================  ======================
Figure                                     top-19                  top-20
=========================================  ======================  ======================
Global route, read-multiplexer path        +1.716 ns               +1.091 ns (repaired)
Global route, worst register endpoint      (not recorded)          -0.174 ns (flow SDC)
Last repair, before it (own extraction)    -0.334 ns               +0.236 ns
Setup, sign-off (slow)                     -0.280 ns on 1          +0.388 ns
Hold, sign-off (fast)                      +0.008 ns               +0.034 ns
Pins over 300 fF / over slew limit         2 / 1                   0 / 0
Clock slew, typical                        583 ps on 30 pins       482 ps on 5 pins
Tree buffers from clock_split.tcl          0                       51
=========================================  ======================  ======================

The worst path is now u_regs.table_addr[0] to u_regs.g_data_byte[2].value[3] at +0.388 ns; the repair at
global route buffered the fanout tree under table_addr that top-19 left on buf_1 and buf_2 cells.

The 5 clock pins over 150 ps sit on one net that clock_split.tcl made: a buf_16 in the channel between banks 6
and 7 drove two registers placed in the 40 um gap between the bank columns beside bank 6, 370 um away. Routed,
the net went west along the channel, up round bank 7's corner, east on Metal5 at the die's top to bank 6's east
side, down, and back west over bank 6 on Metal5: 2,444 um of wire, 1,629 um of it on Metal5, and 482 ps at the
typical corner. 988 cells, 157 of them registers, sat in those gaps. Commit f20d966 keeps standard cells out of
the gaps beside the banks with placement blockages (flow/ete_top/macros.tcl); the channels between the rows keep
their cells.

Run slice-32: the slice with Metal5's extracted value
-----------------------------------------------------

The clean checkout at 8371281 built the slice with the same Metal5 estimate. Its repair at global route resized
267 cells and put in 153 buffers (slice-31: 137 and 88), the routed slice read -0.400 ns before the last repair
(slice-31: -0.296 ns), the repair reached +0.149 ns on estimates, and after routing its own extraction read
-0.047 ns. Sign-off's slack group read the same::

  fail setup/func/slow_1p08V_125C: -0.046919 ns (at least 0), u_regs/address[1]$_DFFE_PN0P_/Q to
       u_regs/g_register[12].u_gate.u_cell/GATE; 1 of 10180 endpoints miss

The miss is a clock gate's enable, whose clock pin sits about 1 ns earlier in the tree than its registers'.
With the corrected extraction factors, the last repair's figure after routing now equals sign-off's, where
before it read 0.6 ns worse. Commit fa7309d gives Metal5 its extracted value at the top only
(METAL5_CAPACITANCE in its configuration), and the slice keeps the kit's estimate, with which it closed at
+0.130 ns (slice-31). That run (the clean checkout's top and the rest of its sign-off) was stopped with it.
A stop of another run in the same process group also ended this checkout's top at placement.

Run top-21: the gaps between the bank columns kept free
-------------------------------------------------------

Commit f20d966's top flow ran from synthesis on slice-31's views (6 threads). The 988 cells left the gaps, global
route read +0.146 ns (top-20: -0.174 ns), and sign-off's slack, clocks and electrical groups gave setup +0.189 ns and
hold +0.046 ns, but 2 register outputs over 300 fF (309.1 fF on ``fanout5046/X``, a buf_1, and 304.9 fF on
``u_bank_arbiter/_3536_/Y``, an inv_1) and 5 clock pins at up to 203 ps at the typical corner. Both drivers were over
the limit before the last repair as well: its design-rule repair may only keep a cell's footprint, and these have no
stronger cell of the same footprint. The 5 clock pins are ``u_spine.cfg_addr[3]``, ``cfg_addr[4]`` and
``cfg_wdata[18]``, ``[20]``, ``[21]``: registers under bank 6 whose leaf buffer stands in the channel above it.

Clean checkout at fa7309d: runs slice-33 and top-22
---------------------------------------------------

``make signoff`` ran in a fresh clone of commit fa7309d with an empty build folder (NUM_CORES = 8), from 06:57 to
09:51 UTC; its summary is ``top-22-make-signoff.txt``. The slice's stages up to the last repair gave the same databases as slice-31 (the same placement hash, +0.155 ns
at global route, -0.296 ns before the last repair); the last repair, now with the fast corner at 0.88, changed 50
cells where slice-31's changed 56, and the slice closed at +0.037 ns.

==============================  ======================  ======================
Figure                          slice-33                top-22
==============================  ======================  ======================
Global route (flow)             +0.155 ns               +0.174 ns, no overflow
Last repair, before / routed    -0.296 / +0.037 ns      +0.299 / +0.421 ns
Setup, sign-off (slow)          +0.037 ns               +0.438 ns
Hold, sign-off (fast)           +0.024 ns               +0.029 ns
Clock slew, typical             113 ps                  420 ps on 7 pins
Electrical                      met                     met
IR drop VDD / VSS               0.12% / 0.08%           1.33% / 1.14%
Placed cells                    22,395                  25,500
Sign-off                        PASS, 29 checks         OPEN, 28 passed
==============================  ======================  ======================

In ``make signoff`` the top's sign-off failed slack and electrical only on their pending rows, which no longer had
anything to hold, and record on the figures of top-19; clocks and goals were open. With ``signoff/pending`` brought up
to date, ``signoff run --record`` ran again at both levels on the same build at commit 0f8f768, with nothing rebuilt:
the slice gave SIGNOFF PASS (28 checks, record not compared as it was written), and the top SIGNOFF OPEN with 28 checks
passed and clocks and goals open (``top-22-signoff.txt``). The 7 clock pins over 150 ps are the spine's request-clock
registers under bank 6 again: ``clkbuf_4_1__f_u_spine.request_clk`` (5 pins at 172 to 180 ps) and
``clkbuf_4_4__f_u_spine.request_clk``, which drives three registers in the channel beside it and two under the bank,
260 um away, at 419 and 420 ps. Our own checks: flat timing passed in both modes at both corners for the first time
(worst setup +0.037 ns inside a slice, worst hold +0.024 ns), the strip check passed at 54.0%, scan shift, four-state
and the views passed, and every failing case was caught. The strict antenna deck failed: ``wire8569``, a buffer that
the repair at global route put on a net that only ``u_slice2``'s output drives, reads 239.9 on Metal4 (220 may stand),
since the diodes beside the slices' loads were placed before it and the last repair's pass over them stops once any is
in.

On trial
--------

Three fixes follow from these runs, written on a branch of their own and run on top-21's placement with slice-31's
views:

- Clock loads that a macro separates from their driver (both within the macro's width or height, so that no L-shaped
  route passes) get a buffer at their group's centre on their side; leaf buffers over 150 um from the centre of their
  registers move to it (``flow/ete_top/clock_split.tcl``). On top-22's clock-tree database this put one buffer on
  ``clkbuf_4_4__f``'s net and found 5 blocked loads in all.
- The top's last repair may change a cell's footprint and buffer in its design-rule repair (``ECO_DESIGN_ANY_CELL``).
- The diodes across the slices' edge are placed per pin and per gate, so the last repair's pass adds the ones that
  later repairs need, and it runs again after the last repair's own changes (``ECO_POST_REPAIR_TCL``). On top-22's
  routed database it added 37 diodes, ``wire8569``'s among them, and a second pass added none.

Run top-23 took the first two without the macro test (29 leaf buffers moved, 36 split buffers), and its last repair
ran with footprint changes without a fault (+0.278 ns setup and +0.015 ns hold after routing, on its own extraction).
Sign-off's slack, clocks and electrical groups then passed clock slew (no pin over 150 ps at the typical corner) and
every electrical limit, with setup at +0.278 ns, but missed hold at the fast corner by 0.087 ns on 115 frame inputs
into the slices (``bm3_valid`` to ``u_slice3/bm_valid``) and by 0.005 ns at the typical corner. Those budgets count
from a register at the mean clock arrival of the top's registers. The last repair met hold at +0.015 ns on the SDC
that the route stage wrote, whose reference register was picked then, while sign-off picks it on the final layout;
the moved leaf buffers spread the top's arrivals (our reading, not yet checked path by path). The hold margin of the
frame inputs is the next item. Its last stage also stopped on an edit of the repair script in its working folder
after it had written its database; the final stage was run again on that database. Run top-24 takes all three fixes.
What followed, up to the clean checkout that took these fixes, is in ``runs/top-12-eco-rounds.rst``.
