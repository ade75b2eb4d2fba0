Runs top-44 and top-45: the configuration request registers packed beside the spine
===================================================================================

In release 1.1 (run top-43) one branch of the spine's request clock was routed round both bank columns, about
3 mm, and read 1.85 ns of slew at its leaf buffer (``slice-45-late-answers.rst``, A clock branch round bank 6). The
cause is where the placer put the 76 configuration request registers (``u_spine.cfg_write``, ``cfg_addr`` and
``cfg_wdata``). About half sat under bank 6, beside the bridge that loads them, and the rest in the channel above
the bank with their clock gate, so five branches of the request clock crossed the bank. Those crossings also made
most of the top's hold misses at global route in the flow's constraints (worst ``u_spine.cfg_addr[1]`` at
-0.96 ns).

These two runs are trials, built from the tree stage of top-43's build (its slice unchanged). The change is kept as
``top-44-request-registers.patch`` and is not in the flow of release 1.1.

The change
----------

- ``flow/ete_top/reset_pipe.tcl`` packs the registers that drive the slices' ``cfg_write``, ``cfg_addr`` and
  ``cfg_wdata`` pins, from the top down and from the east, into the rows between the bank columns and slice 0, just
  under the receiving registers at the spine's west end. They take 13 rows, from y = 1357 um down, and are locked.
  Four sites stay free at each row's east end. A first try that packed the registers right up to the row's end
  failed detailed placement, because repair sized the first register of each row up past the row.
- ``flow/ete_top/clock_split.tcl`` cuts a tree net with more than 8 loads into groups of at most 8, each behind a
  buffer at its centre (run top-45 only). With the registers in one place, the builder drove all 16 leaf buffers of
  the request clock from its root, and sign-off failed ``electrical`` in top-44 on that fanout of 16.

In top-44 the request clock is one root and 16 leaves of ``buf_4`` within about 90 by 70 um, and in top-45 the root
drives two buffers in front of those leaves. No branch crosses a bank.

Results
-------

Global route figures are the flow's own, in its implementation constraints. The final figures are ``signoff run``'s
(``-j 6``, each run in a folder of its own).

==================================  ===============  ===============  ===============
Top                                 top-43           top-44           top-45
                                    (release 1.1)
==================================  ===============  ===============  ===============
global route: setup WNS, TNS        -0.365, -24.47   -0.466, -4.48    -0.570, -5.82
global route: hold WNS              -1.190           -0.656           -0.585
hold buffers, tree stage            551              441              439
hold buffers, last repair           81               23               191
setup slack (slow)                  +0.235 ns        +0.334 ns        +0.242 ns
hold slack (fast)                   +0.043 ns        +0.051 ns        +0.025 ns
port skew, core_clk (slow)          0.340 ns         0.465 ns         0.484 ns
clock slew (typical)                68.9 ps          85.0 ps          84.4 ps
power (typical, bench activity)     95.76 mW         95.52 mW         95.62 mW
standard-cell area                  463,205 um2      460,428 um2      461,589 um2
placed cells                        25,397           25,291           25,371
sign-off                            PASS             FAIL:            FAIL: record
                                                     electrical,
                                                     record
==================================  ===============  ===============  ===============

Under the flow's constraints the worst hold at global route is now a scan input of the core bridge
(``u_core_bridge.cmd_wdata[24]/SCD``, -0.66 ns), and the spine's request registers are gone from the list. In
sign-off's modes global route read about the same in top-43 and top-44 (func setup +0.545 and +0.558 ns, hold +0.027 and
+0.022 ns). Why sign-off's functional mode did not see the request registers' misses (the flow's constraints leave
scan enable free) was not read.

``record`` fails in both runs only because the figures differ from release 1.1's, among them
``excepted_endpoints``, 352 against 348. Which four endpoints joined the reset exceptions was not read.

What stops it
-------------

Port skew at the core clock's port registers rose from 0.340 ns to 0.465 and 0.484 ns, against a limit of 0.5 ns.
The late register is ``u_bank_arbiter/stage_lane[0][10]`` (5.039 ns against a mean of 4.555 ns at the slow corner in
top-45), a register in the band that the change does not place. The cause was not traced. With 16 ps of margin the
change is not taken into the flow. The round-2 hold repair of top-45 also needed 191 hold buffers, against 23 in
top-44, which follows from the extra tree level on the request clock and was not read further.

Detailed routing and the last repair ran in both runs, and DRC, LVS, antennas and IR drop passed in sign-off. The
own checks (flat timing, strict antenna deck, views, strip check, port checks) were not run on these trials.

.. image:: top-45_6_final.png
   :alt: Routed top of run top-45, with the channel above bank 6 free of the request registers
