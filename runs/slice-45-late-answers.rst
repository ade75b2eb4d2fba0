Runs slice-45 and top-42: the slice that waits for late membership answers
===========================================================================

The slice's RTL changed after its freeze. With membership answers later than 11 cycles, a frame could take the next
frame's parse and lookup result, and a fourth outstanding request made the slice stop (the slice testbench in
``tb/slice/`` shows both on the RTL of commit aafcb50). The slice now holds one waiting result in front of the plan
stage and takes a first beat only while fewer than three requests are outstanding (commits 538f7d7 and 89f3d45). With
the top's 6-cycle answers neither ever acts, so the bench's figures stay at 23.002 Mpps and 14 cycles. Both levels
were laid out again: runs slice-45 and top-42 are ``make signoff NUM_CORES=8`` in a fresh clone of 89f3d45 with an
empty build folder, on the flow of the clock plan (``power-02-clock-plan.rst``).

The slice
---------

The slice signed off on every check but ``record``, whose figures are those of the RTL before the change:

==================================  ===============  ===============  =========
Slice, sign-off's figures           Run slice-44     Run slice-45     Change
==================================  ===============  ===============  =========
synthesized cells                   15,988           16,410           +422
registers                           4,983            5,093            +110
placed cells                        21,945           22,988           +1,043
standard-cell area                  499,067 um2      520,508 um2      +4.3%
power (typical, bench activity)     19.711 mW        19.837 mW        +0.6%
setup slack (slow)                  +0.405 ns        +0.331 ns
hold slack (fast)                   +0.051 ns        +0.037 ns
clock slew (typical)                86.6 ps          133.8 ps
==================================  ===============  ===============  =========

The new register and its multiplexer account for about 420 cells. Most of the rest are hold buffers: the tree
stage's repair inserted 229 and the last repair 206, against 82 and 131 in slice-44, nearly all on scan inputs
(``SCD`` of the hold buffer's entries) where a chain passes between registers of two clock trees. The placement
moved with the new logic and the chains were stitched again by location, so which registers a chain joins across
trees changed. The clock slew rose to 133.8 ps against the bar of 150 ps.

The top
-------

Sign-off of the top passed every check but three: ``record`` (new figures), ``levels`` (the slice's report says
FAIL, on its ``record``) and ``slack``, where one endpoint missed hold:

::

    fail hold/func/fast_1p32V_m40C: -0.039425 ns (at least 0), bm3_bytes[1] to u_slice3/bm_bytes[1]; 1 of 9128 endpoints miss

Setup was +0.292 ns, the clock checks passed (69.6 ps of clock slew at the registers, port skew 0.348 ns), and
DRC, LVS, antennas, IR drop (1.33%) and power (95.76 mW) passed. The last repair's second round had seen that pin at
-0.014 ns with 1.146 ns of setup slack and refused the delay cell, which with the slice pin's driver would have left
0.246 ns, under its margin of 0.3 ns:

::

    eco: u_slice3/bm_bytes[1] has -0.014 ns of hold slack, but its setup slack of 1.146 ns leaves no room

That round now puts buf_2 cells in front of such a pin where they fit (``ECO_HOLD_SMALL_CELL``, commit 6959311).
The run is kept as top-42 and was not repaired further; the release run (slice-46, top-43) builds both levels
again from an empty folder with the change.

A clock branch round bank 6
---------------------------

The top's global route read -1.190 ns of hold, where run top-40 had read -0.243 ns. The worst path ends at a register
of the spine's request clock under bank 6. A branch buffer of that clock stands in the channel above bank 6, and the
flow moves the leaf buffer of the five registers under the bank to their centre (``flow/ete_top/clock_split.tcl``),
so the branch net crosses the bank. Its half-perimeter is 345 um, so the clock plan gave it a ``buf_8``; global
routing took it west to the gap between the bank columns, north to the die's edge, east past bank 7 and down the
east side of bank 6, about 3 mm:

::

    clkbuf_3_2_0_u_spine.request_clk/X (sg13g2_buf_8)       0.55 pF, slew 0.21
    clkbuf_4_4__f_u_spine.request_clk/A (sg13g2_buf_16)      slew 1.85, wire delay 0.97 ns (slow corner)

The last repair balanced the taps and repaired the hold of those registers' paths on the extraction (81 hold buffers
in its first round). Sign-off reads clock slew at the registers, where the leaf buffer gives 0.10 ns, so the clock
checks pass. Two trials from this run's database, neither adopted:

=====  ==========================================================  ================================================
Trial  Change                                                      Result at global route
=====  ==========================================================  ================================================
t6     drivers of tree nets with a load behind a macro at buf_16   slew 1.49 ns and wire delay 0.79 ns at the leaf;
                                                                   hold -1.079 ns
t7a    clock nets on Metal3 to TopMetal1 (``set_routing_layers``)  same detour (1,225 um of Metal3); hold -0.837 ns
t7b    clock nets on Metal4 to TopMetal1                           same detour (1,764 um of Metal5); hold -0.623 ns
=====  ==========================================================  ================================================

The wire's own resistance sets the delay, so only a shorter route or registers that stay north of the bank would
remove it. This stays an open weakness of the top.

Own checks
----------

The own checks of ``make signoff`` ran to the end on this build. Flat timing, the strict antenna deck, the scan shift
and four-state simulations, the strip check and both port checks passed. Two failed:

- The hand-off view check of the top's shift mode: the views gave 2.437 ns of slow-corner setup slack and the
  database 2.434 ns, over the check's tolerance of 2 ps. The run slice-46 and top-43 below shows the cause.
- The failing case of flat timing (``flat-timing-bad``): it slowed only one clock buffer of the slice and so made
  hold misses inside the slices but none from the top into them. The netlist writer now puts a buffer's ``A`` pin
  ahead of its ``X`` on most clock buffers, and the case's script matched only ``X`` first. It reads either order
  since commit 6bbadc7, and slows eight buffers in the tree's first three levels.

Detailed routing of the trials was not run.

The release run, slice-46 and top-43
------------------------------------

``make signoff NUM_CORES=8`` in a fresh clone of 6959311 with an empty build folder. The slice's final DEF is byte
for byte that of slice-45, and its sign-off figures are the same, since nothing of the slice changed. The top's last
repair now put two ``buf_2`` cells in front of ``u_slice3/bm_bytes[1]`` and one in front of ``u_slice1/bm_bytes[1]``
and ``u_slice3/bm_bytes[2]``, beside 15 delay cells:

::

    eco: u_slice3/bm_bytes[1] has -0.014 ns of hold slack: 2 sg13g2_buf_2 in front of it (setup slack 1.146 ns)
    eco after routing: setup WNS -0.009 ns, TNS -0.009 ns, hold WNS 0.043 ns

==================================  ===============  ===============
Top, sign-off's figures             Run top-42       Run top-43
==================================  ===============  ===============
setup slack (slow)                  +0.292 ns        +0.235 ns
hold slack (fast)                   -0.039 ns        +0.043 ns
power (typical, bench activity)     95.76 mW         95.76 mW
standard-cell area                  463,142 um2      463,205 um2
==================================  ===============  ===============

Every sign-off check of both levels then passed but ``record`` (and at the top ``levels``, which reads the slice's
result), whose figures were still those of the RTL before the change. The views check and the flat-timing case
failed as in slice-45 and top-42. The views check now failed by 3 ps at 2.452 against 2.449 ns. Read on its own,
``find_timing_paths`` with one path a group returned the reset synchroniser's second stage (``core_rst_n`` to
``u_core_reset_sync.u_stage1``, 2.452 ns) after an earlier search from the inputs, where the first stage
(``u_stage2``, 2.449 ns) is the worst. The database's report had the same fault in its input line. Both sides now
take the least slack among 100 ends a group (commit 6bbadc7).

The figures were recorded in ``runs/signoff.csv`` (commit 2247ffc), and ``make signoff`` ran again at 2247ffc on the
same build, with no layout stage rebuilt (see ``release-1.1.txt``).
