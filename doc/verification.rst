Verification
============

Balkhash-ETE is verified at the top level by one self-checking testbench (``tb/``), written from the interface
specification. A reference model (``model/ete_model.sv``) computes every output frame and counter event from the input
frames, the registers and the table contents. The slice is tested where it stands, as the four instances in the top, and alone
by a second testbench (``tb/slice/``) whose membership answers come at any in-order latency.
Sign-off runs the bench on the RTL, the synthesized netlist and the final netlist of each level, and our own scripts
add a four-state simulation, a scan shift simulation and the two port checks.

The testbench
-------------

The bench runs under Verilator with every register and SRAM word starting at a random value. In every run it checks
the following, and a run passes only if it ends with no error:

- Every beat at a ``mac`` port against the model's frame (data bytes, ``sop``, ``eop``, ``bytes``, ``port``, ``err``),
  frames in order, no discarded frame at ``mac``, and a beat that waits for ``mac_ready`` held unchanged.
- ``bm_ready`` and ``mac_valid`` low from a core reset until 512 cycles after it ends, ``bm_ready`` high within 530
  cycles, no beat taken at ``bm`` in between, and ``apb_pready`` low while ``apb_rst_n`` is low.
- The 14-cycle latency bound on every frame whose first two beats were taken in consecutive cycles and which saw
  ``mac_ready`` high from its first beat on.
- Every APB access against the error rules of the interface specification and against exactly the access-time
  ranges of its table (Access time): 5 to 7 ``apb_clk`` cycles for top registers and counters, 7 to 8 for slice
  registers, up to 3 more right after a previous core access, and 2 for a refusal. Every register read is checked
  against the model. Counters read during traffic
  must lie between the events surely counted and those possibly counted, and read after the traffic has drained they
  must equal the model's.
- ``TBL_CMD.busy`` clear within 24 cycles of a table command.

================== ==================================================================================================
Run                Stimulus and what it adds
================== ==================================================================================================
``workload``       60-byte untagged frames on all four slices, PUSH 2 on ports 8s and 8s+1, for 2,300 cycles.
                   Measures the rate per slice from the output ``sop`` cycles (frames 20 to the sixth last) and fails
                   below 23.0 Mpps. Every frame must meet the latency bound. Its activity gives the power figures.
``latency``        16 cases (every action with both values of ``select``, none, miss, untagged removal, a non-identity
                   remap) with 0, 1 and 2 tags and 16 lengths from 12 to 256 bytes, 768 frames in random order. All
                   must be checked against the bound. Reports the largest latency.
``tables``         260 single-tagged 60-byte frames per slice, run twice with a core reset between, the second time
                   with 13 table commands during the traffic (writes of the entries and VLAN in use with their own
                   values, writes of unused ones, reads). Every ``bm`` and ``mac`` beat must be taken in the same cycle
                   with the same content both times.
``corner``         POP 2 and SWAP 2 against 0, 1 and 2 tags, gaps of 1 to 12 cycles before beat 1, frames of 1 to 20
                   bytes, a TPID with no room for its TCI (14 to 19 bytes), errored frames of 12 to 161 bytes, way 0
                   winning a double hit, a key miss in way 0 falling through to way 1, an invalid entry, an untagged
                   port and a non-member port.
``stalls``         ``mac_ready`` stalls of 1 to 120 cycles and 1,500 cycles of random back-pressure in mixed traffic,
                   then five 48-byte frames followed by 60-byte frames that must leave exactly 4 cycles apart, and
                   frames of 72 to 120 bytes with PUSH 1 or PUSH 2 that must leave one beat per cycle.
``apb``            Refusals while the core clears, reset values of every register, unmapped and read-only
                   addresses, accesses at 60 phases of ``apb_clk`` against ``core_clk``, back-to-back accesses,
                   walking-one table addresses, table register writes while busy (also with a 4 ns ``apb_clk``),
                   counter reads during traffic, and an access in the first cycle after a core reset.
``random`` (seeds  Random VLANs, TPIDs, PVIDs, remap rows and translation entries, frames of 12 to 300 bytes with 0 to 2
1 and 2)           tags, 10% errored, gaps, back-pressure of 50 to 99% and stalls.
``reset_core``     Six core resets in mixed traffic at a random phase, three of 4 cycles and three of 5 to 30, with the
                   frame in progress dropped or its tail kept offered. Then a 4-cycle core reset at 36 points, 0.9
                   core cycles apart, over the 31 cycles from the start of a register access, which span the access
                   and the core's side of its handshake, with traffic stopped.
``reset_apb``      A 4-cycle APB reset in each ``apb_clk`` cycle 0 to 12 of a write to a slice register, ``TBL_DATA_LO``
                   and ``TBL_CMD``, in traffic, with a read in the first cycle after that must show the old or the new
                   value. Then four APB resets of 4 to 7 cycles in traffic, each followed by an access in its first
                   cycle.
``reset_both``     300 cycles of frames offered from the random start, then both resets together, then four rounds
                   in traffic (both at once, core first, APB first, and both in the middle of a slice register write).
                   After each round, an access in the first cycle and a check of the power-on state (registers,
                   tables, counters).
``resets``         Three parts. Each reset alone, three times each, from random tables, registers, frames and
                   back-pressure: after a core reset the ports stay idle until the clear ends and the power-on state
                   is checked; after an APB reset alone every beat in and out must equal, cycle for cycle, a run of
                   the same traffic without it. Then six rounds of resets of exactly four cycles of their own clock
                   (core alone, APB alone, both), each from a random start. Then both resets at their minimum length
                   at 72 points 8.1 ns apart over the 292 ns from the start of a transfer, to slice and top
                   registers, each followed by a refused access while the core clears, a write and read-back, and
                   traffic.
================== ==================================================================================================

The slice alone
---------------

The top answers every membership request after exactly 6 cycles, but the interface specification lets the slice
rely only on the order of the answers. ``tb/slice/ete_slice_tb.sv`` therefore drives one ``ete_slice`` with a
responder whose latency is set per run (``+latency``, or a random range with ``+latency_min`` and ``+latency_max``,
each answer after the one before). It uses the reset configuration, so that the expected frames follow from the
design specification's untagged rule alone, and carries each frame's number in its payload. Every frame's request,
event, port, length, bytes and ``err`` are checked, with events and frames in ``bm`` order, and the slice may never
have more than three requests outstanding (a request in the cycle of an answer counts against the count before it)
or send two within four cycles. A watchdog fails a run after 1,000 cycles without progress.

=================================== ================================================================================
Run                                 Stimulus
=================================== ================================================================================
``alternate``, latency 12           20-byte untagged frames for ports 0 and 1 in turn, port 1 not a member
``member``, latency 16              the same frames, all for port 0
``random``, seeds 1 and 2           answers after 1 to 20 cycles, ports 0 to 7, 20 to 200 bytes, untagged and
                                    single-tagged, member and untagged bits at random, gaps and ``mac_ready`` stalls
``alternate`` and ``random``,       controls at the top's latency
latency 6
=================================== ================================================================================

``make bench`` runs these six after the top's runs, ``make bench-slice`` runs them alone, and CI runs them. The
first four are also an extra bench of the slice's sign-off (bench, coverage and mutants, not counted at a release).
On the RTL before the slice kept each frame's result until its plan (commit aafcb50), the four late-answer runs fail
with a fourth outstanding request, and then with a frame that takes the next frame's port (latency 12) or with the
slice stopped (latency 16).

Demands and results
-------------------

The results are those of release 1.1 (runs slice-46 and top-43): sign-off's runs at both levels and our own checks,
the failing cases among them. The build was made by ``make signoff`` in a fresh clone of commit 6959311 with an empty
build folder. After ``signoff run --record`` had written the new figures, ``make signoff`` at commit 2247ffc on the
same build, with no layout stage rebuilt, gave the verdicts below, and ``signoff run --release`` passed at both levels
(``runs/release-1.1.txt``). The top's RTL has not changed since its freeze (21349dd), and the slice's last changed in
89f3d45. The top-level bench and the model have not changed since fa09ab4, which added the ``resets`` run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 26

   * - Demand
     - Covered by
     - Last result
     - Not covered
   * - Sustained workload at 23 Mpps per slice
     - ``workload``
     - 23.002 Mpps on every slice, and all 1,852 frames within 14 cycles (largest 13). Passes on the RTL and on both
       netlists of each level (slice-46, top-43). Goal ``bench_slice_mpps`` met (top-43).
     -
   * - Latency of at most 14 cycles
     - ``latency``, and the bound in every run
     - Largest 14, all 768 frames checked. Goal ``bench_latency_cycles`` met (top-43).
     - The pipeline's own figures of 12 and 13 cycles are not checked.
   * - Activity for power from the workload
     - sign-off power on ``workload``
     - 19.84 mW per slice (slice-46), 95.76 mW for the block, each slice counted at its own figure (top-43),
       typical corner, averaged over the frames of the run (12,458 ns to 31,458.8 ns).
     - Activity comes from a run without cell delays, so glitch power is left out.
   * - Bench on the RTL and on the netlists
     - sign-off bench and gatesim
     - All twelve runs pass on the RTL, and on the synthesized and final netlists from three random starts and
       from all ones (slice-46, top-43).
     -
   * - Each reset alone in mid-traffic
     - ``reset_core``, ``reset_apb``
     - Pass (slice-46, top-43). Eleven frame tails were offered after a core reset.
     -
   * - An access in the first cycle after each reset
     - ``reset_core``, ``reset_apb``, ``reset_both``, ``apb``
     - Pass. After a core reset the access is refused, since the core is clearing. The beats offered at ``bm``
       during the reset are taken from the first cycle of ``bm_ready``.
     - The first APB access after the core becomes ready follows a poll of ``STATUS``, not its first cycle.
   * - Each reset at its minimum length (4 cycles of its clock), alone
     - ``reset_core``, ``reset_apb``
     - Pass. The bench holds a reset low across exactly four rising edges of its clock (3.1 to 4.8 cycles of low
       time).
     -
   * - Both resets at their minimum length together
     - ``reset_both``
     - Pass, at once and overlapping in both orders, with the power-on state checked after each.
     -
   * - Resets from a random start state
     - ``reset_both``, gatesim
     - Pass. Both resets together from the uninitialised RTL (one Verilator seed), and every run from three random
       starts and all ones on both netlists.
     - ``resets`` covers each reset alone and both at their minimum from a random start. It passed on the RTL and on
       both netlists of each level (slice-46, top-43). Seeds 7 to 12 ran once in a separate build, on the RTL
       before the slice's last change.
   * - Resets in each cycle of a transfer between clocks
     - ``reset_core``, ``reset_apb``
     - Pass. Core reset: 12 accesses refused, 9 completed while meeting the reset, 15 done before it. APB reset: 32
       writes taken, 7 not taken, none in part.
     - ``resets`` sweeps both resets at their minimum length over every cycle of a transfer (72 points). The
       extra one to three cycles after a previous access are never reached at their limit, since the bench cannot
       start an access directly after ``apb_pready``.
   * - No port accepts a transfer while its logic is in reset
     - every run
     - Pass.
     -
   * - Four-state: no control output unknown after reset
     - ``make fourstate``
     - FOURSTATE PASS (release 1.1). Every slice sent one frame and gave two counter events.
     - RTL only. ``mac_data``, ``mac_bytes``, ``mac_port``, ``apb_prdata`` and ``scan_out`` are not checked.
   * - Scan shift through every chain
     - ``make scan-shift``
     - SCAN PASS on the final netlists of slice-46 and top-43: all 21 chains at their lengths, 996 reset pins
       inactive in all 1,434 shift cycles, all 14 reset-pipeline registers at 0 and 1.
     - Shift only, no capture.
   * - Coverage of 90% of lines and branches
     - sign-off coverage, all runs
     - Slice 99.49% of lines (581 of 584) and 99.20% of branches (247 of 249) with its own testbench, and
       99.14% of lines (579 of 584) and the same branches by the top's bench alone, which is what counts at a
       release (slice-46). Top 99.41% (840 of 845) and 99.44% (355 of 357), top-43.
     - The places listed under Coverage.
   * - Mutants, 26 of 30 and 14 of 20 in control logic
     - sign-off mutants
     - Slice 27 of 30, with one more proved equivalent, and 20 of 20 (slice-46). Top 27 of 30 and 19 of 20
       (top-43).
     - The survivors listed under Mutants.
   * - Final netlist equal to the synthesized one and to the RTL
     - sign-off equiv and rtl
     - Pass at both levels (slice-46, top-43).
     - Functional mode only. At the top, 8 of 14,496 points (APB request address bits) rest on 64 random runs of
       20,000 cycles.
   * - Clock-domain crossings
     - sign-off crossings
     - Every crossing of the top has its listed scheme and structure (top-43). The slice has none.
     - The stability of qualified data is left to the bench.
   * - Port check 1, sky130 netlist equivalent to IHP's
     - ``make port-equiv``
     - Both parts equivalent, both planted faults found (release 1.1).
     - The IHP side is the port synthesis, not the flow's netlist. The wrappers and synchronizers are cut out.
   * - Port check 2, same streams and cycles on both netlists
     - ``make port-sim``
     - 1,852 ``bm`` and 2,315 ``mac`` beats per slice identical, the last in cycle 3,646 (release 1.1).
     - Only ``workload``, in functional mode, on the same port synthesis.
   * - Each own check fails on a bad input
     - the ``*-bad`` targets
     - In release 1.1: ``fourstate-bad`` reported ``mac*_valid`` unknown in core cycle 13,
       ``check-floorplan-bad`` named all 16 faults, ``scan-shift-bad`` found its shortened chain,
       ``flat-timing-bad`` caught the hold misses from the top into the slices, and ``strip-check-bad``,
       ``antenna-strict-bad`` and ``views-bad`` caught every planted fault. The port check's faults are above.
     -

Sign-off also asks the project's own scripts for flat timing across the levels and for the targets that the
``signoff`` command does not measure. In release 1.1 ``make flat-timing`` passed in both modes at both corners
(worst setup +0.168 ns and worst hold +0.037 ns). ``make strip-check`` passed (52.5% of the core, channels of 39.04
to 39.52 um, no TopMetal2 in either GDS, which also keeps the kit's TM2.bR spacing), and the strict antenna deck
passed with no gate input over a ratio of 220 (three from 200.3 to 201.7, on registers of the top's own logic).
CI (``make ci``) runs the lock, design, bench, coverage and mutant checks of both levels on every landing, and its
logs are not kept with these runs. Two demands do not apply. No SBY or EQY proof is run (the port proof uses ABC),
and the constraints set no clock-path slew limit.

Design review cases
-------------------

==== ========================================================== ======================================================
Case Covered by                                                 Last result and limits
==== ========================================================== ======================================================
1    ``tables``                                                 Pass. The writes that meet the traffic keep their
                                                                values, so that the two streams can be compared.
2    ``workload``, bound on every frame                         Pass, largest 13
3    ``corner``, double tags with gaps before beat 1            Pass
4    floorplan check in CI, ``make strip-check``                Channels 39.04 to 39.52 um, utilization 52.5%
                                                                (slice-46, top-43)
5    ``apb``, 60 clock phases                                   Pass, seen 5 to 7 and 7 to 8 cycles. The testbench
                                                                holds the interface table's ranges exactly.
6    ``reset_core``, ``reset_apb``, ``reset_both``              Pass
7    scan shift, reset-pipeline registers at 0 and 1            Pass (final netlists of slice-46 and top-43)
8    ``corner``, 1 to 20 bytes, POP 2 and SWAP 2 on 0 to 2 tags Pass
9    ``corner``, errored frames                                 Pass
10   ``reset_core``, four-state simulation                      Pass
11   top global route                                           No overflow (top-43)
12   ``latency``, POP 1 and POP 2                               Pass, bound only
13   ``reset_core``, tail kept offered                          Pass, 11 tails
14   ``reset_apb``, each cycle of a write                       Pass
15   ``stalls``                                                 Pass
16   ``latency``, both values of ``select``                     Pass
17   runs slice-13 and slice-16                                 No overflow
==== ========================================================== ======================================================

Coverage
--------

Two places are never reached, at either level. A third, the register that holds a waiting result in
``ete_decision``, is loaded only when a membership answer comes later than the top's 6 cycles. The slice's own
testbench reaches it, but the top's bench never does, so it is uncovered at the top and in the slice's release run,
which counts the top's bench alone.

========================================================= ===========================================================
Place                                                     Why no run reaches it
========================================================= ===========================================================
``ete_decision``, second slot of the stored membership    A response is stored only when it comes before its frame's
responses                                                 build, which is at least 6 cycles after the frame's first
                                                          beat. With one request in four cycles at most, that frame
                                                          is built before the next response can be stored, whatever
                                                          the latency; the slice bench's answers after 1 to 20 cycles
                                                          do not reach it either.
``ete_out_fifo``, index advance past the first entry      At ``OUT_FIFO_DEPTH`` 2 the store behind the output
                                                          register has one entry, so its index never advances.
========================================================= ===========================================================

Mutants
-------

Each survivor was examined for a test at the ports, and none was found within what the specification promises.

========================================================= ===========================================================
Mutant                                                    Why no port-level test sees it
========================================================= ===========================================================
top, ``ete_bank_arbiter`` read register of a bank always  The register is read only in the cycle after a read, and
loaded                                                    then holds the same value.
top, ``ete_table_engine`` membership read done early      Busy clears at most 3 core cycles early, and the next
                                                          core-domain access needs a whole four-phase handshake
                                                          (about 9 core cycles even with a 4 ns APB clock), by
                                                          which time the result is loaded.
top, ``ete_reset_pipe`` first stage stuck at 1            The top's own logic leaves reset one cycle before the
                                                          slices. The specification gives a range for the ready
                                                          time, and the synchronizers hide the core cycle in which
                                                          a request is latched.
top, slice clear index bit inverted                       The clear sweep visits the same 512 addresses in another
                                                          order and ends in the same cycle.
slice, ``ete_slice_regs`` request flag without reset      A stray configuration return after a reset reaches the core
                                                          only after the APB side has dropped its request.
slice, ``ete_decision`` untagged bit of a stored response The branch cannot be reached, because at most one membership
                                                          response waits for its frame.
slice, ``ete_flow_control`` end-of-frame cancel limit     It adds one idle input cycle during a backlog drain after
                                                          heavy stalls, which the bench cannot predict from the ports.
                                                          Latency only improves.
========================================================= ===========================================================

Not checked
-----------

- A table write that changes an entry while frames look it up, and so the order of a write and a lookup of the same
  entry.
- That ``bm_ready`` does not depend on ``bm_valid`` in the same cycle (it comes from a register by construction).
- Counter wrap at 32 bits.
- Scan capture. The scan simulation covers shift only.
