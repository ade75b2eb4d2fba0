Verification
============

The design is verified at the top level by one self-checking testbench, written from the specification and the
interface page, with a reference model that computes every output frame and counter from the input frames and the table
contents. The slice is tested where it stands, as its four instances in the top. The testbench runs under Verilator;
sign-off runs it on the RTL, on the synthesized netlist and on the final netlist.

Testbench runs
--------------

============================== ==================================================================================
Run                            What it covers
============================== ==================================================================================
``workload``                   60-byte frames with PUSH 2 on all four slices; the rate per slice (``slice_mpps``), the
                               14-cycle bound on every frame; its activity gives the power figures
``latency``                    every action with both values of ``select``, none and miss, 0, 1 and 2 tags, 16
                               lengths, untagged removal and remap; the largest latency (``latency_cycles``)
``tables``                     the same traffic twice with a core reset between, the second time with translation
                               and membership writes; the output streams must match cycle for cycle, and every table
                               operation must end within its bound
``corner``                     POP 2 and SWAP 2 against 0, 1 and 2 tags, gaps in ``bm_valid`` before beat 1, frames
                               of 1 to 20 bytes, a TPID with no room for its TCI, errored frames, way 0 winning,
                               invalid entries, non-member ports
``stalls``                     ``mac_ready`` stalls of 1 to 120 cycles and random back-pressure, five 48-byte frames
                               then 60-byte frames, line rate of pushed frames
``apb``                        reset values, access times at 60 clock phases against the interface table, refused
                               accesses, table reads and writes, counter reads during traffic
``random`` (two seeds)         random tables, registers, TPIDs, frames of 12 to 300 bytes, gaps and back-pressure
``reset_core``                 core resets in traffic at the minimum length and longer, with the frame tail kept
                               offered, and at each point of a register access
``reset_apb``                  APB resets at each point of a write, then an access in the first cycle after
``reset_both``                 both resets together and overlapping in each order, from a state left by traffic
============================== ==================================================================================

Own checks
----------

Besides sign-off, the project runs these checks of its own. Each was seen to fail on a kept bad input.

=================================== ================================================ ===================================
Check                               What it shows                                     Bad input
=================================== ================================================ ===================================
``make fourstate``                  In Icarus, with every input unknown until reset   an output FIFO count without reset
                                    ends, no control output of the top or of any
                                    slice is unknown after reset
``make scan-shift``                 On the final netlists (``SCAN_STAGE`` selects     a register taken out of a chain
                                    another stage), a pattern shifted through every
                                    chain appears at its scan output after exactly
                                    the chain's length; no reset pin is active
                                    during shift, and every reset-pipeline register
                                    holds both values. Registers get 0.1 ns from
                                    clock to Q by SDF, since the kit's models have
                                    none and Icarus otherwise lets a register behind
                                    the clock tree take its neighbour's new value
``make check-floorplan-bad``        The floorplan and scan check names each fault     a placed design with seven faults
``make flat-timing``                Flat OpenSTA of both levels' netlists and SPEF,   the slice's first clock-tree levels
                                    both modes, slow and fast corners, one session    swapped for delay cells
                                    each; no negative setup or hold slack, and the
                                    clock arrival of each level's registers
``make strip-check``                Utilization of the whole strip, channels          a slice moved east, a doubled core
                                    between slices, the total of placed cells, no     and a TopMetal2 strap in a slice
                                    TopMetal2 in either level's GDS (which also
                                    settles the kit's TopMetal2 spacing rule TM2.bR)
=================================== ================================================ ===================================

Coverage
--------

Coverage of the RTL runs in CI for both levels, over all eleven runs together. The top reaches 99.6% of
lines (833 of 836) and 99.4% of branches, against sign-off's 90%. Two places are never reached:

========================================================= ===========================================================
Place                                                     Why no run reaches it
========================================================= ===========================================================
``ete_decision``, second slot of the stored membership    A response is stored only when it comes before its frame's
responses                                                 build. Builds wait for the translation result (cycle 4) and
                                                          responses take the top's fixed membership latency, with one
                                                          lookup in four cycles at most, so at most one response ever
                                                          waits. The slot stays for a top with a longer latency.
``ete_out_fifo``, index advance past the first entry      At ``OUT_FIFO_DEPTH`` 2 the store behind the output
                                                          register has one entry, so its index never advances.
========================================================= ===========================================================

Mutants that survive
--------------------

Both levels pass the mutant bars of sign-off. The mutants below survive. Each was examined for a test at the ports, and
none was found within what the specification promises.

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
slice, ``ete_decision`` untagged bit of a stored response The branch cannot be reached: at most one membership response
                                                          waits for its frame.
slice, ``ete_flow_control`` end-of-frame cancel limit     It adds one idle input cycle during a backlog drain after
                                                          heavy stalls, which the bench cannot predict from the ports;
                                                          latency only improves.
========================================================= ===========================================================

Not checked
-----------

- That ``bm_ready`` does not depend on ``bm_valid`` in the same cycle (it comes from a register by construction).
- Counter wrap at 32 bits.
- Scan capture; the scan check covers shift only.
- The exact 12 and 13-cycle pipeline figures; only the 14-cycle bound is checked, since it is the interface's promise.
