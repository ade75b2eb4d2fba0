Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and worked only from the statement
of work and the plan. They worked concrete cases through it and reported the faults they could show. A second
reading of the plan and the statement of work added cases 13 to 16, and the first layouts case 17, a change of
the slice's floorplan. The table keeps each case, how serious it was,
what was changed, and the testbench run or flow result that shows the fixed behaviour. Run names are those of the
top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Membership banks interleaved by VID and shared by all slices: four slices streaming 60-byte frames of VLANs in
       one bank keep it busy every cycle, so a table write waits for the whole burst.
     - serious
     - Banks 2s and 2s+1 belong to slice s, four VLANs of 16 bits a word, written under a byte mask. A slice starts at
       most one lookup in four cycles, so a table access waits at most three cycles.
     - ``tables``
   * - 2
     - ``bm_ready`` falling only when the rewriter emits an extra beat: back-to-back 60-byte PUSH 2 frames reach a
       latency of 15 that persists.
     - serious
     - Idle cycles on ``bm_ready`` follow the output backlog, counted from the translation result (case 15 widens this).
     - ``workload`` checks the bound on every frame
   * - 3
     - The inner tag lies in beat 1, which is not yet registered in cycle 1, so double-tagged frames would be parsed as
       single-tagged.
     - serious
     - Outer tag and lookups from beat 0 in cycle 1, inner tag in cycle 2; the decision waits for beat 1 or ``eop`` when
       beat 0 holds an outer tag.
     - ``corner`` (double tags, POP 2 and SWAP 2, gaps in ``bm_valid``)
   * - 4
     - The first floorplan was 6.32 mm wide in a 6.2 mm die.
     - minor
     - Top block 1.75 mm and slices 1.07 mm; the outline is derived from the placed areas.
     - floorplan check in CI
   * - 5
     - A register access across the asynchronous handshake cannot take a fixed number of cycles.
     - minor
     - The interface specification gives the least and most APB cycles of each kind of access.
     - ``apb`` (accesses at several clock phases)
   * - 6
     - A core reset during an access left ``apb_pready`` low through the reset; an APB reset cleared the address and data
       that the core then used.
     - serious
     - Four-phase handshake; the core latches the request when it first sees it and takes a new one only after seeing
       it low; a synchronized core-ready status ends a waiting access with ``apb_pslverr``.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - 7
     - The reset pipeline is on the scan chains, so a 0 shifted through its last stage resets the slice during shift.
     - serious
     - In ``scan_mode`` every reset is held inactive at its point of use, after the pipeline.
     - scan shift simulation (after chain stitching)
   * - 8
     - POP and SWAP counts not limited to the tags present: an untagged frame hit by POP 1 lost its EtherType; a 14-byte
       frame with a TPID at byte 12 has no TCI.
     - serious
     - A tag counts only when its four bytes lie in the frame; counts are limited to the tags found.
     - ``corner`` (12 to 20-byte frames, POP 2 and SWAP 2 on 0, 1 and 2 tags)
   * - 9
     - Errored frames "never edited" is impossible in cut-through: the error is known only at ``eop``.
     - serious
     - ``err`` is read on the ``eop`` beat and copied to the output ``eop`` beat; errored frames are edited like others.
     - ``corner``
   * - 10
     - The macros start unknown, so the first frame after reset reads unwritten tables.
     - serious
     - All macros are cleared in parallel for 512 cycles after the core reset while the ports stay closed.
     - ``reset_core`` (a frame offered in the first cycle after the core is ready), four-state simulation after reset
   * - 11
     - A configuration bus per slice needed about 724 spine wires against about 570 tracks.
     - serious
     - One configuration bus shared by the slices, with a select each and OR-combined read data.
     - the top's global route
   * - 12
     - A negative shift cannot form output beat 0 before input beat 1 is read, so shrinking frames leave in cycle 13.
     - minor
     - The specification gives 12 cycles for frames that keep or grow and 13 for those that shrink.
     - ``latency``
   * - 13
     - A core reset in mid-frame: the buffer manager then offers the frame's tail without ``sop``, which would take the
       next frame's lookup result and shift every later decision.
     - serious
     - After a core reset each slice drops beats until the first ``sop``, without lookup or event; a MAC abandons an
       unfinished frame at a core reset or a new ``sop``.
     - ``reset_core`` (the buffer manager keeps offering the tail)
   * - 14
     - An APB reset during a write, after the first core synchronizer flop has caught the request, let the core latch
       cleared address and data and write the wrong register.
     - serious
     - The handshake's address, data, direction and read-data registers have no reset and are loaded only when a
       transfer starts or its result is ready.
     - ``reset_apb`` (APB reset in each cycle of a write, read back)
   * - 15
     - Only pushes were repaid with idle cycles: five 48-byte frames back to back, then 60-byte frames, gave a latency of
       17 on every later frame; a ``mac_ready`` stall left the same lasting backlog.
     - serious
     - ``bm_ready`` idle cycles follow the whole output backlog, from any cause, until it is gone; the first beat of a
       frame is taken only when its lookup slot is free.
     - ``stalls``
   * - 16
     - A single written tag (PUSH 1, SWAP 1, SWAP 2 limited to one tag) did not say whether it is the S-tag or the C-tag.
     - serious
     - Entry bit 42 (``select``) picks the S-tag or the C-tag with its TPID whenever one tag is written.
     - ``latency`` (every action with both selects)
   * - 17
     - The slice's translation macros, flat and stacked at the north end, are 784 um of the slice's 1074 um width:
       every wire between the frame input and the rewriter must pass in the 270 um beside them or on TopMetal1 over
       them, and the lower macro's pins face that traffic. Global routing overflowed 391 tiles and did not converge.
     - serious
     - The macros stand upright side by side against the west side with their pins facing a shared channel; the
       column east of them carries the north-south traffic.
     - runs slice-07 and slice-16: global route with no overflow
