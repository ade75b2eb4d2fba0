Top: margins for the spine nets and the last repair
===================================================

The clean checkout's top (top-11) missed the 300 fF and 2.5 ns limits on 44 and 43 pins, mostly spine
registers and the logic that drives the banks. Routed spine nets come out over a third above their global-route
estimate, and the repair at global route could only resize. Its setup paths, from ``u_bank_arbiter/core_ready``
into the banks, ran through a ``nand2_1`` with 0.28 pF and a ``nand2_2`` with 0.38 pF.

The top now keeps 40% of capacitance and 30% of slew in hand at placement (``CAP_MARGIN``, ``SLEW_MARGIN``),
may insert buffers in the repair at global route (``GRT_REPAIR_BUFFERS``), keeps 0.5 ns of setup in hand after
the tree, and gets the same last repair as the slice (run record slice-09). Run top-12 was built this way on
the views of slice-26.

The flow's own figures looked worse than before: -1.082 ns (TNS -122.7 ns) at global route, and -1.042 ns after
the last repair's route. They include paths that sign-off holds constant in both modes, because the flow leaves
``scan_en`` and ``scan_mode`` free: before the repair, ``scan_en`` into the scan enable of the APB acknowledge
synchronizer read -0.772 ns under its ``set_max_delay``, next to -0.885 ns on the worst core path. Sizing alone
moved the worst slack little (-0.885 ns to -0.770 ns before routing). Sign-off read:

==========================  ===========================  ===========================
Figure                      top-11 (clean checkout)      top-12
==========================  ===========================  ===========================
setup                       -0.383 ns, 22 endpoints      -0.288 ns, 3 endpoints
hold, fast corner           -0.134 ns, 11 endpoints      -0.037 ns, 3 endpoints
pins over 300 fF            44 (465 fF)                  4 (367 fF)
pins over 2.5 ns            43 (4.55 ns)                 2 (2.543 ns)
clock slew, typical         265 ps, 15 pins              passes
port skew                   passes                       0.596 ns, 1 of 8 registers
DRC, LVS, macros            pass                         pass
==========================  ===========================  ===========================

::

  SIGNOFF OPEN ete_top (not signed off): 26 passed; open: slack, clocks, electrical, levels

The worst setup path is now inside the register block (``u_regs.table_addr[11]`` to a data byte), and the hold
misses run from the port ``bm1_bytes[2]`` straight into ``u_slice1``, with no cell of the top on the way.
Flat timing on the same netlists and parasitics found the clock worse balanced across the levels: the top's
mean insertion delay rose from 5.45 ns to 6.20 ns at the slow corner, and the slices' registers sit +0.21,
+0.63, +0.88 and +1.04 ns after the top's (0.86 ns of skew over all registers in top-11, 2.46 ns now). The
clock-wire repair of the tree step now also runs after the top's tap balancing, which top-13 confirmed as the
cause. Setup across the levels still passes but for one port path into ``u_slice1``, and hold
passes everywhere.

The scan shift on the final netlists of top-12 and slice-26 passed: every chain at its length, 976 reset pins
inactive in all 1,406 shift cycles, and the 14 reset-pipeline registers at both values. The strip check failed
on utilization, 60.6% against its band of 48 to 60%, since the margins added cells at both levels.

Top-13 left out the clock-wire repair after the taps' balancing (commit 2087108). Sign-off then read setup
-0.137 ns on 3 endpoints (``u_core_bridge.cmd_addr[12]`` to ``u_spine.cfg_sel[3]``), hold passing, 6 pins over
300 fF (321 fF) and 4 over 2.5 ns (3.0 ns), and port skew passing, but 731 ps of clock slew at the typical corner
on 20 spine register pins, whose long clock wires are no longer split::

  SIGNOFF OPEN ete_top (not signed off): 26 passed; open: slack, clocks, electrical, levels

Flat timing confirmed the cause of top-12's imbalance: the slices' registers now sit +0.021, +0.040, -0.086 and
-0.197 ns from the top's mean at the slow corner, and only the 3 setup paths inside the top fail. The wires
must therefore be split before the taps are balanced, so that balancing counts their buffers.

A trial of that (top-14: the wires split at 300 um before the balancing) came out worse at once. The taps'
target rose to 7.369 ns, and the last repair read -1.995 ns (TNS -247 ns) before routing, against -1.112 ns in
top-13; sizing could not move it. The run was stopped there and the change left out. Its cause is not yet
analysed.

Top-12, top-13 and top-14 were built in the kept build folder and not from a clean checkout.
