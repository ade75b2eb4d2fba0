Balkhash-ETE interfaces and registers
=====================================

This page gives what is seen at the ports and registers of ``ete_top`` and ``ete_slice``, fully enough to build a
testbench from. The frame editing itself, the pipeline and the floorplan are in the design specification.

Clocks and resets
-----------------

Both clocks run during every reset. Each reset is active low and asynchronous at the top.

=============== ========= ============================================================================
Port            Clock     Function
=============== ========= ============================================================================
``core_clk``    own       Frames, tables, counters, slices. 8.695 ns (115 MHz).
``apb_clk``     own       APB slave only. 20 ns (50 MHz), asynchronous to ``core_clk``.
``core_rst_n``  async     Core reset. Minimum low time 4 ``core_clk`` cycles.
``apb_rst_n``   async     APB reset. Minimum low time 4 ``apb_clk`` cycles.
=============== ========= ============================================================================

A core reset clears every core-domain register of the top and the slices, drops any frame in flight and sets the
configuration to its reset values. When it ends, the top and every slice clear all their SRAMs in parallel, which
takes 512 ``core_clk`` cycles. Until that sweep is done the core is not ready: every ``bm*_ready`` and ``mac*_valid``
is low, no counter event is counted, and an APB access to core-domain state ends with ``apb_pslverr``. The core becomes
ready at most 530 ``core_clk`` cycles after ``core_rst_n`` rises, and ``STATUS.core_ready`` shows it in the APB domain.
The slice's own ``core_rst_n`` is an asynchronous reset that clears its registers and outputs at once, although the top
drives it synchronously.

After the core becomes ready, each slice accepts and drops beats on its ``bm`` port until the first beat with
``sop``, without a lookup or a counter event, because the buffer manager may still be in the middle of a frame. A MAC
must abandon an unfinished frame when the core is reset, or when a beat with ``sop`` arrives before ``eop``.

An APB reset clears the APB slave. The core keeps forwarding frames with its current configuration, and the counters
keep counting. An access that was in progress is abandoned on the APB side. Its write either takes effect completely,
as requested, or not at all, because the handshake's address, data and direction registers have no reset and are
loaded only when a transfer starts.

Resets of the two domains can come in any order and overlap. After both end, the block behaves as after a power-on
reset of both.

Frame ports
-----------

``ete_top`` has one frame input ``bm{s}_*`` and one frame output ``mac{s}_*`` for each slice s (0 to 3). The slice's
own ports have the same fields without the index. A beat is transferred in a cycle in which ``valid`` and ``ready`` are
both high. ``valid`` and the fields must stay stable until the beat is transferred. ``ready`` comes from a register and
does not depend on ``valid`` in the same cycle.

=============== ===== =====================================================================================
Field           Width Meaning
=============== ===== =====================================================================================
``valid``       1     The beat is offered
``ready``       1     The receiver takes the beat
``data``        128   Frame bytes, byte 0 of the beat in bits 127:120
``sop``         1     First beat of a frame
``eop``         1     Last beat of a frame
``bytes``       4     Valid bytes in the ``eop`` beat, 0 meaning 16. Ignored on input and 0 on output in other beats.
``port``        5     Egress port 0 to 31. Taken from the ``sop`` beat; every output beat carries the frame's port.
``err``         1     Frame marked bad upstream. Read on the ``eop`` beat and copied to the output ``eop`` beat;
                      0 on other output beats.
=============== ===== =====================================================================================

Frames exclude the FCS. A frame may have any length from 1 byte. Byte 0 of a frame is byte 0 of its ``sop`` beat, and each beat but the last holds 16 bytes. In
the ``eop`` beat, data bytes past the end of the frame are undefined, on input and on output, and so is every field of a
beat while ``valid`` is low.

Slice s carries ports 8s to 8s+7. It uses ``port[2:0]`` as the local port for the PVID, the remap table and the
membership bits, and the whole ``port[4:0]`` in the translation key.

Flow control and latency
^^^^^^^^^^^^^^^^^^^^^^^^

The latency of a frame is the number of ``core_clk`` cycles from the cycle in which its first beat is transferred at
``bm`` to the cycle in which its first output beat is transferred at ``mac``. While ``mac_ready`` is high, and the frame's
first two beats (or its only beat) are transferred in consecutive cycles, the latency is at most 14 for every frame,
whatever came before it. The slice lowers ``bm_ready`` to hold this bound: it takes the idle cycles that its output
backlog needs, whatever the cause (extra beats from pushes, the lookup spacing of short frames, or earlier
``mac_ready`` stalls), and keeps them until the backlog is gone.

A stream of frames of one length of 60 bytes or more, all with the same action, is accepted at line rate: with
``mac_ready`` high, each frame takes as many cycles as the larger of its input and output beat counts. Where lengths and
actions mix, the flow-control rule of the design specification may add an idle input cycle between frames, which never
lengthens the latency past the bound. Back-to-back 60-byte frames with a double push therefore leave at one frame every
five cycles (23 Mpps). Shorter frames are edited correctly at a lower rate, since the slice starts at most one lookup in four
cycles.

While ``mac_ready`` is high, an output frame has idle cycles between its beats only where its input beats had them. ``mac_valid`` never rises for a
frame that is discarded.

Membership, configuration and event ports of the slice
------------------------------------------------------

These ports join the slice to the spine registers of the top. Every slice output comes from a register.

Membership lookup
^^^^^^^^^^^^^^^^^

====================== ===== ===== ===================================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===================================================================
``mbr_req_valid``      out   1     One-cycle request for one frame
``mbr_req_vid``        out   12    The frame's original outer VID, or the port's PVID when untagged
``mbr_req_port``       out   3     Local port
``mbr_rsp_valid``      in    1     One-cycle response, in request order
``mbr_rsp_member``     in    1     The port is a member of the VLAN
``mbr_rsp_untagged``   in    1     The port is in the VLAN's untagged set
====================== ===== ===== ===================================================================

The slice sends at most one request in four cycles and has at most three outstanding. The top answers every request,
in order, 6 cycles after the request at the slice's pins (``mbr_rsp_valid`` is high in the sixth cycle after
``mbr_req_valid``); a table access never delays a lookup. The slice itself only relies on the order.

Configuration bus
^^^^^^^^^^^^^^^^^

============== ===== ===== ============================================================================
Port           Dir   Width Meaning
============== ===== ===== ============================================================================
``cfg_sel``    in    1     One-cycle request to this slice
``cfg_write``  in    1     1 for a write, 0 for a read
``cfg_addr``   in    11    Bit 10 set: translation entry, way ``cfg_addr[9]``, index ``cfg_addr[8:0]``.
                           Bit 10 clear: slice register ``cfg_addr[5:0]``, bits 9:6 ignored.
``cfg_wdata``  in    64    Write data (a register uses bits 31:0)
``cfg_ack``    out   1     One-cycle completion, for reads and writes
``cfg_rdata``  out   64    Read data in the ``cfg_ack`` cycle, zero in every other cycle
============== ===== ===== ============================================================================

The top has at most one request outstanding in the four slices together, and holds ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` from the ``cfg_sel`` cycle until the ``cfg_ack`` cycle. The four slices share these inputs; each has its own
``cfg_sel``. Their ``cfg_rdata`` outputs are combined by OR along the spine, which works because only the selected slice
drives a non-zero value. A register access is acknowledged 2 cycles after ``cfg_sel``. A translation-entry access waits
for the first cycle in which the addressed macro has no lookup, at most 3 cycles, and is acknowledged at most 6 cycles
after ``cfg_sel``.

Counter events
^^^^^^^^^^^^^^

=================== ===== ===== =====================================================================
Port                Dir   Width Meaning
=================== ===== ===== =====================================================================
``evt_valid``       out   1     One cycle per frame, once its decision is made
``evt_port``        out   3     Local port of the frame
``evt_discard``     out   1     The frame was discarded
``evt_edit``        out   1     The frame leaves with bytes that differ from those that arrived
=================== ===== ===== =====================================================================

A frame gives exactly one event, with at most one of ``evt_discard`` and ``evt_edit`` set. Events come in frame order. Frames dropped after a core
reset before the first ``sop`` give none.

Scan ports
^^^^^^^^^^

``scan_en`` selects shift, and ``scan_mode`` holds every reset inactive at its point of use and lets ``scan_en`` open
every clock gate. The slice has chains 0 to 3 on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has ``scan_in[20:0]`` and
``scan_out[20:0]``: chains 4s to 4s+3 are those of slice s, chains 16 to 19 hold the top's ``core_clk`` registers and
chain 20 its ``apb_clk`` registers. The chains are stitched after placement; in the RTL the scan outputs are tied low.
In functional use ``scan_en`` and ``scan_mode`` are low.

APB slave
---------

The slave follows APB3 on ``apb_clk`` with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]`` (byte
address, bits 1:0 ignored), ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr``. ``apb_pready``
and ``apb_prdata`` are driven from registers. Reads of unmapped addresses return 0, and writes to them or to read-only
registers are ignored, without ``apb_pslverr``.

Access time
^^^^^^^^^^^

The registers of the APB domain (``ID`` and ``STATUS``) answer in the second cycle of the access phase. Every other
register is in the core domain and is reached through one four-phase request and acknowledge handshake, with a two-flop
synchronizer on each control line. The number of APB cycles from the first cycle of the access phase (``apb_penable``
high) to the cycle with ``apb_pready`` high, both counted, is:

============================== ======= ====================================================================
Target                         Cycles  Notes
============================== ======= ====================================================================
``ID``, ``STATUS``             2       APB domain. The same for unmapped addresses outside 0x2000 to 0x23FF
                                       and for core-domain accesses refused because the core is not ready
Top core registers, counters   5 to 7  Add up to 3 when the setup phase directly follows the pready cycle
                                       of the previous core-domain access, 2 after one idle cycle, 1 after two
Slice registers                7 to 8  Add up to 3 when the setup phase directly follows the pready cycle
                                       of the previous core-domain access, 2 after one idle cycle, 1 after two
============================== ======= ====================================================================

The low end of each range is met when ``core_clk`` edges fall just after the ``apb_clk`` edges, and the high end when
each synchronizer needs its full two cycles plus one of phase. The testbench checks every access against this table.

Errors
^^^^^^

An access to a core-domain register ends with ``apb_pslverr`` high and has no effect when the core is not ready at its
start, or when the core's reset is seen while the access is waiting. An access is refused when ``STATUS.core_ready``, as
the APB side sees it, is 0 during it. That status follows the core by two or three ``apb_clk`` cycles. An access that the core has already carried out
when its reset comes may instead complete normally. In the slice window (0x2000 to 0x23FF) an unused register reads 0
with the timing of a slice register. A write to ``TBL_ADDR``, ``TBL_DATA_LO``,
``TBL_DATA_HI`` or ``TBL_CMD`` while ``TBL_CMD.busy`` is set ends with ``apb_pslverr`` and has no effect.

Register map
^^^^^^^^^^^^

====================== =========== ====== ====================================================================
Address                Name        Access Contents
====================== =========== ====== ====================================================================
0x0000                 ID          RO     0x4554_4501
0x0004                 STATUS      RO     [0] ``core_ready``: the core is out of reset and its SRAMs are clear
0x0010                 TBL_ADDR    RW     Table address, bits [11:0] (below); reset 0
0x0014                 TBL_DATA_LO RW     Table data [31:0]; reset 0
0x0018                 TBL_DATA_HI RW     Table data [63:32]; reset 0
0x001C                 TBL_CMD     RW     Write: [1:0] op (1 write, 2 read, others ignored), [8] table
                                          (0 translation, 1 membership). Read: [31] ``busy``, [8] and [1:0]
                                          as last written. Other ops start nothing and leave ``busy`` clear.
0x1000 + 8p            DISC_CNT    RO     Frames to port p discarded (p = 0 to 31)
0x1004 + 8p            EDIT_CNT    RO     Frames to port p edited
0x2000 + 0x100 s + 4 r slice reg   RW     Register r of slice s (below)
====================== =========== ====== ====================================================================

Unused bits of every register read 0 (``TBL_ADDR[31:12]`` and the bits of ``TBL_CMD`` not listed, for example).

Table access
^^^^^^^^^^^^

Tables are reached indirectly. Software writes ``TBL_ADDR`` and, for a write, ``TBL_DATA_LO`` and ``TBL_DATA_HI``, then
``TBL_CMD``. ``busy`` is set by the ``TBL_CMD`` write and clears when the operation is done, at most 24 ``core_clk``
cycles after the core has taken the ``TBL_CMD`` write. A read leaves its result in ``TBL_DATA_LO`` and ``TBL_DATA_HI``.
Software polls ``busy``; the bus is never stalled by a table operation. A register write takes effect before
``apb_pready`` of its access, and a table write before ``busy`` clears.

============== ===================================== ==========================================================
Table          ``TBL_ADDR``                          Data
============== ===================================== ==========================================================
Translation    [11:10] slice, [9] way, [8:0] index   The 64-bit entry (below)
Membership     [11:0] VID                            [31:0] member bit of each port p at bit p;
                                                     [63:32] untagged bit of port p at bit 32 + p
============== ===================================== ==========================================================

A translation write is one write of one macro, so a lookup sees either the old or the new entry: a lookup that reads
the macro in a later cycle than the write sees the new entry. A membership write is four masked writes, one to each
slice's bank, done independently; each slice sees the old or the new bits for its own eight ports, and the order of the
four is free.

Translation entry
^^^^^^^^^^^^^^^^^

======= ================ ====================================================================================
Bits    Field            Meaning
======= ================ ====================================================================================
63      ``valid``        The entry is in use
62:58   ``key_port``     Egress port
57:46   ``key_vid``      Original outer VID, or the PVID for an untagged frame
45:44   ``action``       0 none, 1 PUSH, 2 POP, 3 SWAP
43      ``count``        0 for one tag, 1 for two
42      ``select``       The tag written when one tag is written: 0 the S-tag, 1 the C-tag
41:32   (spare)          Write 0, read as written
31:16   ``s_tci``        New S-tag TCI (PCP [15:13], DEI [12], VID [11:0])
15:0    ``c_tci``        New C-tag TCI
======= ================ ====================================================================================

Way w keeps the entry of key (p, v) at index h_w(p, v), where p is the 5-bit port and v the 12-bit VID:

- h0 = v[8:0] XOR {p[4:0], v[11:8]}
- h1 = {v[4:0], v[8:5]} XOR {v[11:9], p[4:0], 0}

Software chooses the way. An entry matches when it is valid and its key equals (p, v); way 0 wins when both match.

Membership word
^^^^^^^^^^^^^^^

Slice s owns banks 2s and 2s+1. VID v lives in bank 2s + v[11], at address v[10:2], in the 16-bit lane v[1:0]
(bits 16 l + 15 down to 16 l for lane l). In the lane, bit i (0 to 7) is the member bit of local port i and bit 8 + i its
untagged bit.

Slice registers
^^^^^^^^^^^^^^^

========= ======== ============================================================= ===========
r         Name     Contents                                                      Reset
========= ======== ============================================================= ===========
0x00      TPID     [31:16] S-TPID, [15:0] C-TPID                                 0x88A8_8100
0x01      XTPID    [15:0] extra TPID                                             0x0000_9100
0x08 + i  PVID     [11:0] PVID of local port i (i = 0 to 7)                      0x0000_0001
0x10 + 2i REMAP_LO PCP/DEI remap of port i, entries 0 to 7, entry e at [4e+3:4e] 0x7654_3210
0x11 + 2i REMAP_HI Entries 8 to 15, entry e at [4(e-8)+3:4(e-8)]                 0xFEDC_BA98
========= ======== ============================================================= ===========

A remap entry is indexed by the tag's {PCP, DEI} (TCI bits 15:12) and gives the new {PCP, DEI}.

Counters
^^^^^^^^

Each counter is 32 bits and wraps. A frame's event is included in its counter from the third cycle after ``evt_valid``
at the slice. A read takes the counter's value in the core cycle in which the core latches the
request, so it includes every event counted before that cycle and none counted in it or later. Events of the same
cycle from different slices are all counted.

Requests that meet
------------------

=================================================== =====================================================================
Case                                                Outcome
=================================================== =====================================================================
Table write and lookup of the same translation      The lookup sees the new entry if it reads the macro after the write
entry                                               cycle, else the old one. Frame timing does not change.
Membership write and lookups in the same VLAN       Each slice sees the old or the new bits of its own ports; frames to
                                                    different slices may see different versions while the four writes
                                                    are in flight.
Counter increment and a read of that counter        The read returns the value before the increment of the latch cycle.
Two slices' events for ports of the same counter    Cannot happen: each port belongs to one slice.
Write to a table register while ``busy``            ``apb_pslverr``, no effect
Read of ``TBL_DATA_LO`` or ``TBL_DATA_HI`` while    Old or new bytes, in any mix, because the result is loaded one slice's
``busy``                                            byte lane at a time
APB access while the core is in reset or clearing   ``apb_pslverr``, no effect
Core reset while an access waits for the core       ``apb_pslverr``, or normal completion when the core finished the
                                                    access before the APB side saw the reset; the core's registers
                                                    are at reset values after it either way
APB reset while an access waits for the core        The access is abandoned on the APB side; a write has taken effect
                                                    completely or not at all
Frame on ``bm`` while the core is not ready         Not accepted (``bm_ready`` low)
=================================================== =====================================================================
