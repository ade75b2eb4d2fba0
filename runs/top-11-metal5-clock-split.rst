Metal5's estimate, the last repair's extraction factors and the top's long clock nets
=====================================================================================

Top-19 ended SIGNOFF OPEN on three classes: setup (-0.280 ns on one path), clock slew at the typical corner
(583 ps on 30 pins) and electrical limits (two register outputs over 300 fF, one pin 1 ps over its slew limit).
This record reads each of them on top-19's databases and sign-off outputs, gives the cause, and the fixes that
went into commit 8371281 together.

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
both sign-off corners (times 1.12 and 0.88). The top's setup repair at global route keeps 0.5 ns in hand instead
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

Results
-------

(filled in from the runs that follow)
