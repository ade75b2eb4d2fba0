Balkhash-ETE design specification
=================================

Balkhash-ETE is the egress VLAN tag editor of a 32-port Gigabit Ethernet provider-bridge switch. It sits between the
buffer manager to the north and the MAC cluster to the south. Four identical slices each serve eight egress ports. A
slice parses the tags of every frame, looks the egress port and outer VID up in a two-way translation table, asks the
top whether the port is a member of the frame's VLAN, and rewrites the tag stack while the frame streams through. The
top holds the VLAN membership tables, the APB slave, indirect table access and the per-port counters.

The ports, registers and table formats are in the interface specification. This page gives the function, the pipeline,
the memories, clocks, resets and the floorplan, with the sizes and margins that follow from them.

Hierarchy
---------

=========== ================ ======================= ==================================================================
Level       Module           Instances               Contents
=========== ================ ======================= ==================================================================
partition   ``ete_slice``    ``u_slice0`` to         parser, hash, translation table (two macros), lookup tracker,
                             ``u_slice3``, west to   hold buffer, decision, PCP/DEI remap, rewriter, output FIFO,
                             east                    configuration registers, macro clear
top         ``ete_top``      one                     APB slave, clock-domain crossing, registers, table engine,
                                                     membership banks (eight macros), bank arbiter and crossbar,
                                                     counters, reset synchronizers, spine pipeline
=========== ================ ======================= ==================================================================

The slice is hardened once and placed four times, so it has no parameter that differs between copies. Its sizing
parameter is ``OUT_FIFO_DEPTH`` (2 to 8). SRAMs, clock gates and synchronizers sit behind ``ete_sram_512x64``,
``ete_clock_gate``, ``ete_sync`` and ``ete_reset_sync``, with one implementation for each kit.

Frame editing
-------------

This section is the reference for the model and the testbench. A frame of L bytes b[0] to b[L-1] arrives with its
egress port p (local port i = p mod 8).

Parsing
^^^^^^^

A 4-byte word at byte n is a tag when its bytes lie inside the frame (n + 4 <= L) and its first two bytes, read
big-endian, equal the S-TPID, the C-TPID or the extra TPID of the slice. The outer tag is the word at byte 12, and the
inner tag the word at byte 16 when the outer tag was found. At most two tags are parsed, so n_in is 0, 1 or 2. A tag's
TCI holds PCP in bits 15:13, DEI in bit 12 and the VID in bits 11:0.

The frame's VLAN v is the VID of the outer tag, or PVID[i] when n_in = 0.

Lookup and membership
^^^^^^^^^^^^^^^^^^^^^

The translation table is searched for the key (p, v) as the interface specification describes. The membership table
gives member[v][p] and untagged[v][p]. A frame whose port is not a member of v is discarded: no beat of it leaves, and
it gives a discard event.

The new tag stack
^^^^^^^^^^^^^^^^^

The stack starts as the parsed tags, outer first. The S-tag is (S-TPID, ``s_tci``) and the C-tag (C-TPID, ``c_tci``), both
from the slice's registers and the matched entry. The selected tag is the S-tag when ``select`` is 0 and the C-tag when
it is 1. With n the entry's count (1 or 2) and e = min(n, n_in):

=========== ============================================================================================
Action      Stack after the action
=========== ============================================================================================
miss, none  unchanged
PUSH 1      the selected tag, then the stack
PUSH 2      the S-tag, the C-tag, then the stack
POP n       the stack without its first e tags
SWAP n      e = 2: the S-tag, the C-tag. e = 1: the selected tag, then the stack without its first tag.
            e = 0: unchanged
=========== ============================================================================================

Then, when untagged[v][p] is set and the stack is not empty, its first tag is removed. Last, when the stack is not
empty, bits 15:12 of its first tag's TCI are replaced by entry {PCP, DEI} of port i's remap table.

A frame shorter than 12 bytes leaves unchanged, after the membership check. Every other frame leaves as b[0..11],
then the stack, then b[12 + 4 n_in .. L-1]. Its length is L + 4 (s - n_in) for a stack of s tags, so the body moves by
-8 to +8 bytes in 4-byte steps. The frame counts as edited when its bytes differ from those that arrived, and gives an
edit event; otherwise it gives an event with neither flag.

Examples, with the reset TPIDs and identity remap:

- An untagged frame to a port with PVID 10, hit by PUSH 2 with S-VID 100 and C-VID 10, leaves with
  88A8 0064, 8100 000A at byte 12, 8 bytes longer.
- A double-tagged frame hit by POP 2 on a port that is untagged in the VLAN leaves without tags, 8 bytes shorter. The
  untagged rule finds an empty stack and does nothing.
- A single-tagged frame hit by SWAP 2 with ``select`` = 1 leaves with one tag, the C-tag.
- A frame with 81 00 at bytes 12-13 and 14 bytes in all has no tag, because the TCI would lie outside the frame.

Pipeline of the slice
---------------------

Cycle numbers count from the cycle in which beat 0 is transferred at ``bm``. Every stage below sustains one beat per
cycle.

======= ================ ========================================================================================
Cycle   Unit             Work
======= ================ ========================================================================================
0       input register   the beat is registered and written into the hold buffer (16 entries of 140 bits)
1       parser           outer tag from beat 0, the frame's VLAN; the membership request register is loaded
2       parser, hash     inner tag from beat 1; the two hash indices drive the translation macros
3       translation      both ways read; read data registered at the macro pins
4       compare          key compare per way, way 0 wins; the push count becomes known
2-8     membership       request at the pins in cycle 2, response at the pins in cycle 8
8       decision         discard, or the new tag stack, the shift and the event; waits for beat 1 or ``eop`` when
                         beat 0 holds an outer tag
9-10    rewriter         insert the new tags at byte 12 and move the body across beats through an 8-byte carry
11-12   output FIFO      ``OUT_FIFO_DEPTH`` entries with registered outputs at the ``mac`` pins
======= ================ ========================================================================================

The first output beat is at the ``mac`` pins in cycle 12 for a frame that keeps or grows its length, and in cycle 13
for one that shrinks, because output beat 0 then needs bytes of input beat 1. A frame that follows one which still owes
an output beat (the extra beat of a push, or the tail of a shrinking frame) leaves one cycle later, so back-to-back
60-byte frames with PUSH 2 leave at cycle 13. The bound is 14.

The TPIDs of new tags are read from the slice's registers when the edit is built, in cycle 6, so a TPID write takes
effect for every frame whose edit is built after the write.
The remap row of the frame's port is read a cycle earlier, when the plan is made in cycle 5, so a remap write takes
effect for every frame planned after the write. A frame with an outer tag waits for beat 1: when beat 1 comes in
cycle k > 1, the plan is made in cycle k + 2 at the earliest, and the edit in the cycle after the plan. A frame without
an outer tag keeps the cycles of the table.

Lookups are issued one per frame, at most one in four cycles, with up to three in flight. Membership responses return
in order because each slice has its own banks. The slice relies only on that order. While a frame waits for its
response, the next frame's parse and lookup result waits in a register ahead of the plan stage. One register is
enough, because every frame from the one that waits onwards has its request outstanding. A response that arrives with no request outstanding, as can happen
when only the slice's reset pipeline has just acted, is ignored.

A frame shorter than 12 bytes still has a lookup, a membership check and an event, but is never edited.

Flow control
^^^^^^^^^^^^

The slice holds the latency bound by lowering ``bm_ready`` before a frame whose first beat would otherwise wait. It
keeps a backlog in cycles: the cycle in which the rewriter will be free (its loads, the wait for decisions and
``mac_ready`` stalls), plus the beats stored in the FIFO, plus one possible extra beat for every frame from its first
beat until its translation or its last beat rules the extra beat out, plus one for a tail that the rewriter still
owes. The first beat of a frame is accepted only when

- the backlog is at most 11 cycles,
- no first beat was accepted in the two cycles before,
- at most four frames are in the slice,
- fewer than three membership requests are outstanding, and
- the hold buffer and the input register hold at most 14 beats together.

Other beats wait only for room in the hold buffer. Because the backlog includes the FIFO and the stalls, a
``mac_ready`` stall lowers ``bm_ready`` until its backlog has drained, and a run of short frames, whose lookups are
spaced four cycles apart, is slowed at the input rather than queued. Back-to-back 48-byte frames with PUSH 2 flow at
about 4.35 cycles a frame.

After a core reset the slice drops beats until the first ``sop`` (interface specification, Clocks and resets).

Memories
--------

=============== ========= =========================================== ================================================
Table           Where     Macros (IHP)                                Organization
=============== ========= =========================================== ================================================
translation     slice     ``u_xlate_way0``, ``u_xlate_way1``          one way per macro, 512 sets, 1,024 entries
membership      top       ``u_vlan_bank0`` to ``u_vlan_bank7``        banks 2s and 2s+1 for slice s, four VLANs a word
=============== ========= =========================================== ================================================

Every macro is ``RM_IHPSG13_1P_512x64_c2_bm_bist``: single-port, one-cycle read, bit write mask. The wrapper
``ete_sram_512x64`` offers byte write enables, because the sky130 reference builds each table from two 32-bit macros
with byte masks; every masked write of this design is byte-aligned. The BIST inputs are tied low and ``A_DLY`` high.
The read data of every macro is registered at its pins, because the read takes about 6.5 ns of the 8.7 ns period at
the slow corner.

A lookup always has the port. A table access from APB waits for the first cycle in which its macro has no lookup.
Each macro sees at most one lookup in four cycles, so the wait is at most three cycles whatever the traffic, and frame
timing never depends on table accesses.

The macros have no reset. After the core reset ends, the top and every slice write zeros to all their words in
parallel (512 cycles), so every translation entry is invalid and no port is a member of any VLAN.

Clocks and resets
-----------------

=============== ============= ============= ========================================================
Clock           func          shift         Domain
=============== ============= ============= ========================================================
``core_clk``    8.695 ns      50 ns         frames, tables, counters, slices
``apb_clk``     20 ns         50 ns         APB slave, asynchronous to ``core_clk``
=============== ============= ============= ========================================================

``core_rst_n`` enters ``ete_reset_sync`` in the top, which asserts at once and releases on the second ``core_clk`` edge.
The synchronized reset then passes through a two-stage register pipeline to every slice, and through an equally deep
pipeline to the top's own core logic, so all five leave reset in the same cycle and start their macro clear together.
The slice's ``core_rst_n`` input is therefore synchronous to ``core_clk``. ``apb_rst_n`` has its own
``ete_reset_sync`` on ``apb_clk``.

The minimum low time of each reset (4 cycles of its own clock) covers the synchronizer and lets the asynchronous
assertion reach every register. Nothing else needs a longer reset. The APB side learns of a core reset through a
synchronized copy of the core-ready status, which stays low for the reset and the 512-cycle clear, far longer than the
synchronizer's three APB cycles. The core learns of an APB reset through the request line, which the reset clears.

In ``scan_mode`` every reset is held inactive at its point of use, after the pipeline, because the pipeline registers
are on the scan chains.

Clock-domain crossing
^^^^^^^^^^^^^^^^^^^^^

============================ ================ =============================================================
Signal                       Scheme           Notes
============================ ================ =============================================================
request (APB to core)        synchronizer     two flops; the core acts on it only after seeing it low since
                                              its own reset
address, write data, write   qualified        loaded by the APB side when a transfer starts, no reset; read
                                              by the core in the cycle it first sees the request
acknowledge (core to APB)    synchronizer     two flops; the APB side starts a transfer only with it low
read data                    qualified        loaded by the core with the result, no reset; captured by the APB
                                              side when it sees the acknowledge
core ready (core to APB)     synchronizer     two flops
============================ ================ =============================================================

The APB side ends a waiting access with ``apb_pslverr`` as soon as the synchronized core-ready status is low, and then
waits for the acknowledge to be low before the next transfer.

Scan and clock gating
---------------------

Every flop is scan-replaced. The chains are stitched by placement, four in each slice and five in the top (four of
``core_clk`` registers, one of ``apb_clk`` registers), never mixing the domains, and never ending on a synchronizer's
first stage. Register banks with an enable (hold buffer entries, FIFO entries, configuration registers, counters,
macro read registers) are clocked through ``ete_clock_gate``, whose test enable is ``scan_en``.

Floorplan
---------

The die is a strip of 6.2 mm by 1.40 mm (4.4:1), planned at 53% utilization. The top's block takes the west 1.75 mm at
full height, and the four slices of 1.074 mm by 1.24 mm sit east of it under a 120 um spine, 39.36 um apart, slice 0
at the west. Frames enter on the north edge above their slice and leave on the south edge below it; clocks, resets,
APB and scan pins are on the west edge.

In a slice, the two translation macros stand upright side by side against the west side, under a 120 um band for
the parser and hash along the north edge. Way 0 is turned R90 with its pins east and way 1 R270 with its pins west, so
both pin edges face an 80 um channel between them, where the compare logic sits. The hold buffer, rewriter and output
FIFO fill the column east of the macros and below them, which leaves Metal2 to Metal4 free for the frame's traffic
from north to south. The plan first stacked the macros flat at the north end; that left the north-south traffic only
270 um of the slice's width or TopMetal1 over the macros, and global routing did not converge (run record
slice-07).

The grid has Metal1 rails and vertical TopMetal1 straps, which are the block's supply pins. The turned macros' Metal4
supply pins run east-west under the straps, which join them with one cut per via layer; full via arrays there took
so much of Metal5 that the wires crossing way 1 overflowed global routing. TopMetal2 is left to the chip's power. The slice's TopMetal1 straps
lie on the top's pitch, so that the top's straps overlap them. The 3% static IR-drop limit is shared as 1.5% in the
slice and 1.5% in the top.

Sizes and budgets
-----------------

=================== ============== ============= ================ ============
Level               Cells          Flops         Std-cell area    Macro area
=================== ============== ============= ================ ============
``ete_slice``       about 17,000   about 4,400   about 0.42 mm2   0.30 mm2
``ete_top`` (own)   about 14,000   about 4,000   about 0.37 mm2   1.20 mm2
all                 about 82,000                                  2.40 mm2
=================== ============== ============= ================ ============

The cell counts above are the plan's estimates. Release 1.1 (runs slice-46 and top-43, ``make signoff`` at commit
2247ffc) holds the counts below, taken by ``flow/common/cell_classes.tcl`` on the synthesized netlists and the final
databases; macros, slices and fillers are not counted:

====================================== =============== =============== ===============
Count                                  ``ete_slice``   ``ete_top``     strip
                                                       (own)
====================================== =============== =============== ===============
estimate                               about 17,000    about 14,000    about 82,000
synthesized                            16,410          17,899          83,539
placed: logic, registers, clock gates  15,474          15,846          77,742
placed: design-rule repair buffers     3,831           4,219           19,543
placed: setup repair buffers           0               72              72
placed: clock network                  2,159           1,607           10,243
placed: port buffers                   415             1,155           2,815
placed: tie cells                      575             300             2,600
placed: antenna diodes                 99              1,399           1,795
placed: hold buffers                   435             799             2,539
placed cells                           22,988          25,397          117,349
registers (estimate)                   5,093 (4,400)   3,530 (4,000)   23,902
placed cell area, mm2 (estimate)       0.521 (0.42)    0.463 (0.37)    2.545
====================================== =============== =============== ===============

Synthesis comes within 2% of the estimate for the strip (83,539 cells), with the top's own logic larger and the
slice's smaller than planned. The placed count is 43% higher because the estimate counted none of the cells that the
physical flow adds: under the Liberty's fanout limit of 8, design-rule repair buffers every wider net, the clock trees
drive 23,902 scan registers, and every port, tie, antenna and hold repair is a cell of its own; the logic keeps its
synthesized count. The synthesized count holds synthesis buffers (927 in the slice, 2,029 in the top), which the
floorplan removes. The top's hold buffers count the 15 delay cells, 4 ``buf_2`` cells and 16 pin drivers of the last
repair's second round. ``runs/cells-01-growth.rst`` follows the count stage by stage. ``OUT_FIFO_DEPTH`` is 2, the
value of its range that comes nearest the estimate.

================================= ================================================================================
Path                              Budget at the slow corner
================================= ================================================================================
``bm`` pin to input register      8.695 - 3.9 input delay - 0.26 uncertainty = 4.5 ns, less setup
output register to ``mac`` pin    8.695 - 3.5 output delay - 0.26 = 4.9 ns
macro clock to read register      about 6.5 ns of read, about 1.4 ns left after the 5% derate and uncertainty
spine stage                       up to 4.5 mm of buffered wire in one cycle, about 1.6 ns
APB pins                          10 ns of the 20 ns period each way
================================= ================================================================================

Die outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^^^^^

The outline above was sized from the plan's estimates. The first routed databases of both levels are larger:

======================================= ==================== ====================
Item                                    Area                 Source
======================================= ==================== ====================
top's standard cells                    0.478 mm2            top, final database
membership banks (8)                    1.201 mm2            kit
slice standard cells (4 x 0.546)        2.184 mm2            slice, final database
translation macros (8)                  1.201 mm2            kit
all cells and macros                    5.063 mm2
======================================= ==================== ====================

On the present core of 8.503 mm2 that is 59.6%. For 53% the core needs 5.063 / 0.53 = 9.55 mm2, which at 4.5:1 is
6.557 mm by 1.457 mm, or a die of 6.58 mm by 1.48 mm with the 10 um core margin.

The floorplan cannot take any width, because the slices' pitch must stay a whole number of 74.24 um strap
pitches, and the west block's two columns of banks keep slice 0 at x = 1774.56 um. We therefore propose slices one
strap pitch wider and 80 um taller, 1148.48 um by 1320 um, at a pitch of 16 x 74.24 = 1187.84 um with the same
39.36 um channel, 34.02 um above the south edge and under the same 126 um spine. The die becomes 1774.56 + 4 x
1187.84 - 39.36 + 10.40 = 6497 um wide and 34.02 + 1320 + 126 = 1480 um tall (4.4:1). Its core of 9.456 mm2 is
53.5% used, and each slice's own core is 57.7% used (0.846 mm2 of 1.467 mm2).

Note that 1187.84 um is not a whole number of 0.48 um sites, while the slices' pins must stay on the top's
track grid. Only a multiple of three strap pitches (222.72 um) keeps both, and with the west block and the
channels as planned, neither 15 nor 18 pitches gives a die inside the outline's area and aspect ratio. The slices therefore stand on the site grid, and slices 1 and 2
sit 0.16 um and 0.32 um east of the strap phase. Their straps still overlap the top's, which are 2.2 um wide.
