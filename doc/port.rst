sky130 reference and port checks
================================

Balkhash-ETE is written once and built for two kits. The RTL under ``rtl/`` is common, and each kit has its own
``ete_sram_512x64``, ``ete_clock_gate``, ``ete_sync`` and ``ete_reset_sync`` under ``rtl/sky130/`` and ``rtl/ihp/``.
On sky130 a 512x64 table is two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros on their read-write port, one for each
half of the word, and the clock gate is ``sky130_fd_sc_hd__sdlclkp_1``. On IHP the table is one
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and the clock gate is ``sg13g2_slgcp_1``. The port is accepted when the two
kits' netlists are proved equivalent with these wrappers cut out, and when both netlists give the same output streams,
cycle for cycle, under the testbench's sustained workload.

Synthesis
---------

``make sky130-synth`` runs ``flow/sky130/synth.tcl`` in Yosys for each kit, with the same commands and only the
kit's settings changed. The design is read with ``read_slang`` in three parts: the four wrappers, ``ete_slice`` with
the wrappers as black boxes, and ``ete_top`` with the wrappers and the slice as black boxes. The slice is therefore
synthesized once and instantiated four times. Each part is flattened below its black boxes, and every flop is named
after the register bit that it holds (``u_fifo.mac_valid_reg``, for example), so both netlists carry the same register
names. The three parts are joined into ``build/sky130/ete_top_sky130.v`` and ``build/sky130/ete_top_ihp.v``.

=================== ========================================= ===========================================
Setting             sky130                                    IHP
=================== ========================================= ===========================================
Cells               ``sky130_fd_sc_hd``, ss, 100 C, 1.60 V    ``sg13g2_stdcell``, slow, 125 C, 1.08 V
SRAM                ``sky130_sram_2kbyte_1rw1r_32x512_8``, TT  ``RM_IHPSG13_1P_512x64_c2_bm_bist``, slow
ABC delay target    11,110 ps (90 MHz)                        8,695 ps (115 MHz)
Cells not used      probe, low-power, delay and clock-gate    ``sg13g2_lgcp_1``, ``sg13g2_sighold``,
                    cells                                     ``sg13g2_slgcp_1``, ``sg13g2_dfrbp_2``, delay
                                                              cells
=================== ========================================= ===========================================

The only IHP flop with an asynchronous set is the scan flop ``sg13g2_sdfbbp_1``, which Yosys does not map to. It
builds each set register (277 in a slice) from a reset flop between two inverters instead. That flop holds the inverse
of the register, which matters for the start state of the proof below.

The cell counts come from ``scripts/port_cells.py``. They include the wrappers' cells and count each SRAM macro
apart from the cells.

=================================== =========== ===========
Figure                              sky130      IHP
=================================== =========== ===========
``ete_slice`` cells                 11,135      12,092
``ete_slice`` flops                 5,086       5,086
``ete_slice`` clock gates           63          63
``ete_slice`` SRAM macros           4           2
``ete_top`` own cells               12,353      13,345
``ete_top`` own flops               3,522       3,522
``ete_top`` own clock gates         97          97
``ete_top`` own SRAM macros         16          8
whole design, cells                 56,893      61,713
whole design, flops                 23,866      23,866
whole design, clock gates           349         349
whole design, SRAM macros           32          16
whole design, std-cell area (um2)   741,535     1,583,200
=================================== =========== ===========

These are synthesis counts, before scan insertion, buffering and hold repair, so they stay well below the placed
counts of the IHP flow.

Constraints and timing estimate
-------------------------------

``sdc/sky130/ete_top_func.sdc`` has the structure of the IHP functional constraints at 90 MHz. ``core_clk`` has an
11.11 ns period and ``apb_clk`` keeps 20 ns. Uncertainty, the 5% derate, case analysis on ``scan_en`` and
``scan_mode``, the reset bounds and the clock-crossing bounds are kept as they are. The frame and scan budgets keep
their share of the core period, so the 3.9 ns input and 3.5 ns output delays at 8.695 ns become 4.98 ns and 4.47 ns.

``flow/sky130/timing.tcl`` gives an estimate in OpenROAD. All instances are put on one point, so every wire has no
length and the clocks are ideal. The resizer then buffers the high-fanout nets that synthesis leaves (fanout limit 16)
and sizes the slowest paths, as any flow would before placement. The SRAM has typical Liberty only, so every path
through a macro is an estimate.

============================= ============================ ===========================
Slow corner, ideal wires      after buffering, no sizing   after sizing
============================= ============================ ===========================
Worst setup slack             -5.677 ns                    +0.019 ns
Total negative setup slack    -3,163 ns                    0
Worst hold slack                                           +0.034 ns
============================= ============================ ===========================

The resizer inserted 680 buffers and upsized 121 cells. The worst path runs from a counter's read index
(``u_counters.g_slice[0].index[0]_reg``) through the counter select and the 32-bit increment to
``u_counters.g_slice[0].g_counter[0].value[31]_reg``. The increment is a ripple chain of three-input gates, so this
path will be the first to watch after placement.

Equivalence
-----------

``make port-equiv`` proves each part on its own. ``ete_slice`` is compared with its wrappers cut out, and ``ete_top``
with its wrappers and the four slices cut out. Because the slice module is the same in all four places, the two
proofs together cover the whole design.

``flow/sky130/equiv.tcl`` turns each kit's netlist of a part into an AIGER model. The cells take their functions from
the kit's Liberty file. Every wrapper or slice instance is replaced by model inputs (its outputs) and model outputs
(its inputs), named by instance, so the two models meet at the same names and every pin driven into a macro, clock
gate or synchronizer is compared. Each flop starts at the value that its own asynchronous set or reset gives, and
any other flop at zero. This puts the IHP set registers, whose flop holds the inverse, in the same state as their
sky130 counterparts. Asynchronous resets are modelled as synchronous ones, the same way on both sides.

ABC's ``dsec -r -m`` then checks the two models for sequential equivalence by induction. Retiming is off because the
registers correspond one to one. With retiming on, the slice proof was undecided after 412 s of interpolation and
went on into property-directed reachability. ``make port-equiv`` fails on a counterexample, an undecided result or the
900 s time limit.

The model gives every flop the same global clock, so the proof does not see which clock a flop uses.
``scripts/port_clocks.py`` covers that by comparing the clock net of every register in the two netlists.

==================== =============== ============= =========================== ==========
Part                 Latches a side  Cut points    Result                      Time
==================== =============== ============= =========================== ==========
``ete_slice``        4,912           64 instances  equivalent                  4.5 s
``ete_top``          3,512           114 instances equivalent                  3.8 s
register clocks      8,424 registers               no difference               1 s
==================== =============== ============= =========================== ==========

The proof is shown to fail on a wrong netlist by ``tests/cases/port_equiv_bad/run.sh``, which ``make port-equiv``
also runs. It plants one fault at a time in a copy of the sky130 slice netlist and requires ABC to find the networks
not equivalent.

========== ================================================================================ ====================
Fault      Change to the sky130 slice netlist                                                ABC's verdict
========== ================================================================================ ====================
reset      ``u_fifo.mac_valid_reg`` becomes ``dfstp_1`` and resets to 1 instead of 0         not equivalent, 0 s
data       an inverter is put before the D input of ``u_decision.plan_s_tci_q[13]_reg``      not equivalent, 108 s
========== ================================================================================ ====================

The proof has these limits. The contents of the wrappers are not compared, since the two kits build them from
different macros and cells. ``ete_sync`` and ``ete_reset_sync`` are cut out along with the memories and clock gates.
Equivalence holds from the start state above, which both designs reach through their resets.

Workload on both netlists
-------------------------

``make port-sim`` builds the top-level testbench with Verilator on each netlist and runs ``+test=workload`` at the
same 8.695 ns period, without cell delays. ``flow/sky130/port_monitor.sv`` is bound into ``ete_top`` in this build
only. It prints every beat taken at a ``bm`` port with its ``core_clk`` cycle, and every beat taken at a ``mac`` port
with its cycle and all its fields. ``scripts/port_compare.py`` then requires both runs to end in BENCH PASS and both
streams to match line for line.

============== ============================= ============================= ===================
Port           sky130 netlist                IHP netlist                   Comparison
============== ============================= ============================= ===================
``bm0..3``     1,852 beats each, last in     1,852 beats each, last in     identical
               cycle 3,632                   cycle 3,632
``mac0..3``    2,315 beats each, last in     2,315 beats each, last in     identical
               cycle 3,646                   cycle 3,646
bench result   BENCH PASS, 23.002 Mpps per   BENCH PASS, 23.002 Mpps per
               slice, largest latency 13     slice, largest latency 13
============== ============================= ============================= ===================

The cells are simulated from their Liberty functions, with flops written as nonblocking assignments, which is also
how the sign-off gate simulation models them. The clock gates have no Liberty function and are modelled in
``flow/sky130/clock_gate_models.v`` as a latch that is open while the clock is low. Port 0 of the sky130 SRAM is
modelled in ``flow/sky130/sky130_sram_model.v``. Like the kit's model, it registers its inputs on the rising edge and
reads and writes on the falling edge, so the wrapper's read register sees the data at the next rising edge. Unlike
the kit's model, it keeps the last read data between reads instead of driving X, and it prints nothing.

Our first runs used the kits' Verilog cell models (sky130 with ``-DFUNCTIONAL -DUNIT_DELAY=``, and IHP with the
``delayed_`` nets tied to their pins as ``tb/bench.mk`` does). Both netlists then failed the workload in the same way
at core cycle 779, when the first table command never cleared its busy flag::

    ERROR at 6773.100 ns (core cycle 779): APB read 001c: read 80000001, expected 00000001

The RTL with the sky130 wrappers and the same SRAM model passed, and runs with one half of the design as netlist and
the other as RTL failed for either half. We did not trace the fault inside the kit models. With the Liberty models
both netlists pass, as the table shows.

Instance map
------------

Each ``ete_sram_512x64`` holds ``u_macro_hi`` (data bits 63:32) and ``u_macro_lo`` (bits 31:0) on sky130 and
``u_macro`` on IHP. Each ``ete_clock_gate`` holds ``u_cell``, and each synchronizer holds ``u_stage1`` and
``u_stage2``. The table below lists every such cell of the sky130 netlist with its IHP replacement, by hierarchical
instance path (slice instance, then the flattened name inside the slice). It is generated by ``scripts/port_map.py``
from the two netlists with ``make port-map`` and must not be edited by hand.

.. include:: port_map.rst

What was not run
----------------

The sky130 netlist was not placed or routed, so its timing rests on ideal wires and typical SRAM data, and hold was
checked only with ideal clocks. The IHP netlist of this comparison is the synthesis above, not the netlist of the IHP
flow, which adds scan, buffering and hold repair. Only the functional mode was compared. Scan shift was not simulated
on these netlists.
