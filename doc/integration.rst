Integration notes
=================

Balkhash-ETE is handed to chip integration as one hard block, ``ete_top``, with its four ``ete_slice`` partitions
already placed and routed inside it. The block sits between the buffer manager to the north and the MAC cluster to the
south and takes its power from the chip's TopMetal2 grid. What is seen at the ports and registers is in the interface
specification, and these notes give what the chip needs to place, power, clock, test and time the block.

Outline and pins
----------------

====================== ==========================================================================================
Item                   Value
====================== ==========================================================================================
Die                    6497 um by 1480 um, origin at the south-west corner
Core                   6477 um by 1460 um, set 10 um inside every die edge
Slices                 ``u_slice0`` to ``u_slice3`` from west to east, 1148.48 um by 1320 um each, at a pitch of
                       1187.84 um with 39.36 um channels
Spine                  about 126 um high along the north edge, above the slices
Membership banks       two columns of four at the west end, with the APB slave and registers between the pairs
Routing layers         Metal1 to TopMetal1, all obstructed in the abstract, so the chip can cross the block only on
                       TopMetal2. The block draws nothing on TopMetal2 or TopVia2.
====================== ==========================================================================================

By the layout rules of the top's floorplan, slice s stands at x = 1774.56 + 1187.84 s um and 22.68 um above the
core's south edge (y = 34.02 um). The pitch is not a whole number of 0.48 um sites, and a slice that falls between
sites is moved east onto the next one. In run top-43 ``u_slice0`` is therefore at x = 1774.56 um, ``u_slice1`` at
2962.56 um, ``u_slice2`` at 4150.56 um and ``u_slice3`` at 5338.08 um, all at y = 34.02 um, and slices 1 and 2 stand
0.16 um and 0.32 um east of the strap phase. The pin table below reads the origins from the run's DEF. Slice s serves
egress ports 8s to 8s+7 and owns ``bm{s}_*``, ``mac{s}_*`` and scan chains 4s to 4s+3.

Each frame pin of the top stands exactly above or below the matching pin of its slice, at the slice's origin plus the
slice's own pin position, so the buffer manager's and the MACs' wires can arrive straight from the north and the south.
``bm{s}_*`` is on the north edge above the east half of slice s and ``mac{s}_*`` on the south edge under the whole
slice, both on Metal4 (0.30 um wide, 1.00 um deep) and ordered by name, so every bus runs from bit 0 in the west to its
top bit in the east. The west edge carries the scan pins, ``core_clk`` and ``core_rst_n``, and the APB pins, from south
to north, on Metal3 (1.00 um deep, 0.30 um wide), in the band between the two pairs of membership banks. Note that
``apb_clk`` lies at the south end of the APB group and ``apb_rst_n`` at its north end.

The table below is written by ``scripts/pin_table.py`` from the top's abstract, the top's DEF and the slice's abstract
of run top-43.

.. include:: integration_pins.rst

Power
-----

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide. VDD and VSS each repeat every 74.24 um and alternate
37.12 um apart, with VSS centres at x = 40.00 + 74.24 k um and VDD centres at x = 77.12 + 74.24 k um. The phase is read
from slice 0, and the slice origins are kept on it so that the top's straps lie on the slices' own. Slices 1 and 2 are
0.16 um and 0.32 um off the phase (see above), which the 2.2 um straps still overlap. Inside, Metal1 rails join the
straps through via stacks, the membership banks get horizontal Metal5 straps (2.0 um wide, 20 um pitch) across their
Metal4 supply pins, and the slices' turned translation macros are joined by the TopMetal1 straps directly.

Over the slices, the top draws the straps again on its nets at the slices' own TopMetal1 pins, from each slice's south
edge to the core's north edge, and the abstract marks them as pins. In run top-43 every slice carries 15 VDD and 15 VSS
pin shapes over its whole height (y from 34.02 to 1466.64 um), as the supply rows of the pin table show, so a flow
that reads only the abstract sees every strap that the chip's grid must reach.

We assume that the chip runs horizontal TopMetal2 straps over the block as follows:

==================== ========================================================================================
Item                 Assumption
==================== ========================================================================================
Direction            horizontal, across the block's TopMetal1 straps
Width                10 um
VDD straps           centred at y = 50 + 200 k um from the die's south edge (50 to 1450 um on this outline)
VSS straps           centred at y = 150 + 200 k um (150 to 1350 um)
Pitch                200 um for each net, 100 um between a VDD and the next VSS centre, 90 um clear
Connection           TopVia2 at every crossing with a TopMetal1 strap of the same net. With 0.9 um vias 1.06 um
                     apart and 0.5 um enclosed by both metals (TV2.a to TV2.d), a 2.2 um strap takes one column,
                     so a crossing holds up to five.
==================== ========================================================================================

The straps are wider than 5 um, so the kit's TM2.bR applies to them (SG13G2 Layout Rules, section 5.25, TopMetal2):
TopMetal2 lines must be at least 5 um apart where one of them is wider than 5 um and they run side by side for more
than 50 um. The assumed grid keeps 90 um between its straps, and any other TopMetal2 that the chip runs beside a strap
for over 50 um must keep 5 um from it. The block draws no TopMetal2 at all, so it cannot break the rule itself.
Sign-off measured no TopMetal2 wiring at either level in runs slice-46 and top-43. The strip check, which also looks
for TopMetal2 and TopVia2 shapes in the GDS, found none in either level's GDS in runs slice-46 and top-43.

The top's static IR-drop analysis is fed only at those crossings. ``make power-sources`` runs
``scripts/power_sources.py`` on the top's floorplan database, finds every vertical TopMetal1 strap of VDD and VSS,
including those drawn over the slices, and writes one ideal source at each crossing with an assumed strap's centre line
into the ``[power]`` table of the top's sign-off configuration. The same table sets the window over which power is
averaged, the traffic of the bench's workload run (12,458 ns to 31,458.8 ns). Run top-43 was fed at 719 VDD and 613 VSS
sources. The slice's own run feeds the slice over all of its TopMetal1 pins (15 per rail). The 3% static limit of each
rail is shared as 1.5% in the slice and 1.5% in the top, because the drops of the two levels add. The drop in the chip's
own grid down to the crossings comes on top and is not part of these figures. A coarser TopMetal2 grid needs a new
analysis.

============= ====== ======= ================ ====================
Level         Rail   Limit   Static drop      Run
============= ====== ======= ================ ====================
``ete_slice`` VDD    1.5%    0.125% (1.5 mV)  slice-46
``ete_slice`` VSS    1.5%    0.085% (1.02 mV) slice-46
``ete_top``   VDD    1.5%    1.33% (16.0 mV)  top-43
``ete_top``   VSS    1.5%    1.14% (13.7 mV)  top-43
both levels   VDD    3%      1.46%            slice-46 and top-43
both levels   VSS    3%      1.22%            slice-46 and top-43
============= ====== ======= ================ ====================

The drop is static, at 1.2 V, with the power of each level over the workload window (95.76 mW for the block in run
top-43, which counts each slice at the 19.84 mW of its own run). The top's worst points lie at its south-east corner,
south of slice 3 (16.0 mV on VDD at x = 6366 um, y = 15 um), and leave 0.17% of the top's share of the limit.

Clocks and resets
-----------------

``core_clk`` runs at 8.695 ns (115 MHz) and ``apb_clk`` at 20 ns (50 MHz), asynchronous to each other. In scan shift
both run at 50 ns. Both enter on the west edge.

The insertion delays below run from the clock pin, driven by ``sg13g2_buf_4``, to the clock pins of the sinks,
without the OCV derate. They come from the views of runs slice-46 and top-43. The slices'
registers are reached through the top, so their minimum and maximum add those of the top's delay to the slice pins and
of the slice's own delay to its registers, and their mean is not given.

============ ======== ================================ ======== ======= ======= ======= ========
Clock        Corner   Sinks                            Count    Min     Max     Mean    Spread
============ ======== ================================ ======== ======= ======= ======= ========
``core_clk`` slow     top's registers                  3,442    4.206   5.883   4.523   1.676
``core_clk`` slow     slices' registers                20,372   4.566   5.099           0.533
``core_clk`` slow     membership banks                 8        4.032   4.189   4.082   0.157
``core_clk`` typical  top's registers                  3,442    2.656   3.790   2.842   1.134
``core_clk`` typical  slices' registers                20,372   2.901   3.242           0.341
``core_clk`` typical  membership banks                 8        2.534   2.683   2.580   0.149
``core_clk`` fast     top's registers                  3,442    1.811   2.624   1.924   0.813
``core_clk`` fast     slices' registers                20,372   1.964   2.216           0.252
``core_clk`` fast     membership banks                 8        1.721   1.851   1.762   0.130
``apb_clk``  slow     registers                        88       0.855   0.930   0.913   0.075
``apb_clk``  typical  registers                        88       0.533   0.587   0.574   0.055
``apb_clk``  fast     registers                        88       0.359   0.389   0.380   0.030
============ ======== ================================ ======== ======= ======= ======= ========

Delays are in ns. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The port
budgets below count from the mean arrival at the top's own registers, so the chip's tree must bring the buffer
manager's, the MACs' and the APB master's registers to that arrival. In run top-43 it was 4.52 ns after the
``core_clk`` pin and 0.91 ns after the ``apb_clk`` pin at the slow corner. The Liberty models carry the insertion delay
in their arcs.

Both resets are active low and asynchronous at the pins, and each is synchronized inside on its own clock. Both clocks
must run during every reset. The resets may come in any order and overlap, and after both end the block behaves as
after a power-on reset.

============== ========================= ==============================================================================
Reset          Minimum low time          A reset of this domain alone, as seen at the ports
============== ========================= ==============================================================================
``core_rst_n`` 4 ``core_clk`` cycles     Every ``bm*_ready`` and ``mac*_valid`` is low and frames in flight are
                                         dropped, so a MAC must abandon an unfinished frame. The configuration and
                                         counters return to their reset values. When the reset ends, the block clears
                                         its SRAMs for 512 cycles and is ready at most 530 ``core_clk`` cycles after
                                         ``core_rst_n`` rises, with ``STATUS.core_ready`` set. Until then an APB access
                                         to core-domain state ends with ``apb_pslverr``, while ``ID`` and ``STATUS``
                                         still answer. Each slice then drops beats at ``bm`` until the first ``sop``.
``apb_rst_n``  4 ``apb_clk`` cycles      The APB slave is cleared and an access in progress is abandoned. Its write
                                         takes effect completely or not at all. Frames keep flowing with the current
                                         configuration, and the counters keep counting.
============== ========================= ==============================================================================

In ``scan_mode`` every reset is held inactive at its point of use.

Scan
----

Every flop is a mux-D scan flop. ``scan_en`` selects shift and also opens every clock gate through its test enable,
and ``scan_mode`` holds every reset inactive. Both must be high throughout shift and low in functional use. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``, and the chains are stitched by placement, so their lengths change from
run to run.

============ ============ ============================ ===================================
Chains       Clock        Registers                    Length (runs slice-46 and top-43)
============ ============ ============================ ===================================
0 to 15      ``core_clk`` slice s holds 4s to 4s+3     1,274 (chains 4s+3) or 1,273
16 to 19     ``core_clk`` the top's core registers     860 (16, 18) or 861 (17, 19)
20           ``apb_clk``  the top's APB registers      88
============ ============ ============================ ===================================

A chain never mixes the two clocks and never ends on the first stage of a synchronizer. The lengths are those of the
stitching reports. Our scan shift simulation passed every chain at these lengths on the final netlists of runs
slice-46 and top-43, with 996 reset pins inactive in all 1,434 shift cycles.

Shift is constrained by the ``shift`` mode (``sdc/ete_top_shift.sdc``, and ``ete_top_shift.sdc`` among the views). Both
clocks run at 50 ns (20 MHz) and stay asynchronous with the functional mode's crossing bounds, ``scan_en`` and
``scan_mode`` are held at 1, and the scan pins get 10 ns of the period for the tester, against ``core_clk`` for chains
0 to 19, ``scan_en`` and ``scan_mode`` and against ``apb_clk`` for chain 20. The frame and APB pins keep their
functional budgets. In the functional mode the scan pins get 1.8 ns. Capture (``scan_mode`` high, ``scan_en`` low) has
no mode of its own. Apart from the resets, which ``scan_mode`` holds inactive, its paths are those of the functional
mode.

Timing
------

The port budgets are external delays, counted from the mean arrival of the clock at the top's own registers. The
hand-off SDC names a register at that arrival as the reference pin of each budget. Every input is driven by
``sg13g2_buf_4`` and every output loaded with 20 fF. The minimum delay of every budget is 0.

=================================================================== ============ =========== ==============
Ports                                                               Clock        Direction   Budget (ns)
=================================================================== ============ =========== ==============
``bm*_valid``, ``_data``, ``_sop``, ``_eop``, ``_bytes``,           ``core_clk`` input       3.9
``_port``, ``_err``
``bm*_ready``                                                       ``core_clk`` output      3.5
``mac*_ready``                                                      ``core_clk`` input       3.9
``mac*_valid``, ``_data``, ``_sop``, ``_eop``, ``_bytes``,          ``core_clk`` output      3.5
``_port``, ``_err``
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,       ``apb_clk``  input       10.0
``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                     ``apb_clk``  output      10.0
``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``   ``core_clk`` both        1.8, shift 10.0
``scan_in[20]``, ``scan_out[20]``                                   ``apb_clk``  both        1.8, shift 10.0
``core_rst_n``, ``apb_rst_n``                                       none         input       at most 4.0 to
                                                                                             the synchronizers,
                                                                                             no hold check
=================================================================== ============ =========== ==============

Every port budget was met at every corner in both modes in the views of run top-43. The worst slack of the port
paths was:

===== ======= ======================= ======================= ======================== =========================
Mode  Corner  Setup, inputs           Setup, outputs          Hold, inputs             Hold, outputs
===== ======= ======================= ======================= ======================== =========================
func  slow    0.646 ``bm3_bytes[3]``  2.573 ``scan_out[13]``  0.199 ``apb_pwdata[15]`` 0.494 ``apb_pslverr``
func  typical 2.238 ``bm3_bytes[3]``  3.846 ``scan_out[15]``  0.106 ``apb_pwdata[15]`` 0.275 ``apb_pslverr``
func  fast    3.094 ``bm2_bytes[3]``  4.258 ``mac3_port[1]``  0.047 ``apb_pwdata[15]`` 0.166 ``apb_pslverr``
shift slow    2.449 ``core_rst_n``    35.678 ``scan_out[13]`` as func                  as func
shift typical 3.073 ``core_rst_n``    36.951 ``scan_out[15]`` as func                  as func
shift fast    3.419 ``core_rst_n``    37.715 ``scan_out[15]`` as func                  as func
===== ======= ======================= ======================= ======================== =========================

Slacks are in ns. Inside the block the same run met setup (+0.235 ns at the slow corner) and hold (+0.043 ns at the
fast corner). Our flat timing across both levels met both in both modes at both corners (worst setup +0.168 ns and
worst hold +0.037 ns). The slice's view gives each input one setup figure whatever the slew at
the pin, so a slow edge into a slice is seen only by flat timing: the top's last repair puts a ``buf_4`` after every
hold delay cell that stands in front of a slice's or a macro's pin.

Sign-off (``signoff run``) judged each level with its own configuration: the testbench on RTL and netlists, coverage
and mutants, equivalence, clock-domain crossings, setup and hold in both modes at the three corners with extracted
parasitics and 5% OCV, port budgets and port skew, slew, capacitance and fanout, placement, routing, antennas, the
power grid, static IR drop, DRC and LVS. For release 1.1, ``make signoff`` on a build made from an empty folder
ended SIGNOFF PASS for the slice, run slice-46, with 29 checks passed and for the top, run top-43, with 31, and
``signoff run --release`` passed at both levels (``runs/release-1.1.txt``). These were left out:

- The kit's extra DRC rules at the top. Its configuration sets ``extra_rules = false`` under ``[decks]``, as for a
  release of over 10,000 cells, because the merged strip gave no result in about 100 minutes with them (run top-10).
  For release 1.0 they ran on their own on the GDS of run top-38, which KLayout's XOR (``strmxor``) found equal to
  that release's GDS on every layer, with a copy of the top's configuration that sets ``extra_rules = true`` and
  ``patience = 12`` (not committed, ``--only drc``). The main rules and all six parts of the extra rules ended with
  no marker, the part with the latch-up rules (LU.c) after 4 hours 11 minutes and the whole check after 4 hours 16
  minutes (``runs/top-38-extra-drc.txt``). The same check on the GDS of run top-43, the file that release 1.1's
  sign-off read, passed in the same way after 4 hours 57 minutes (``runs/top-43-extra-drc.txt``). The release
  runs (``--release``) of both levels leave the extra rules out. The slice's own sign-off in ``make signoff`` ran them all, and every part ended
  with no marker (``runs/release-1.1.txt``).
- Density rules, at both levels.
- DRC and LVS inside the slices at the top, which the slice's own run covers, and inside the SRAM macros.
- Antenna ratios of the slices' inputs at the top, since the slice abstract that sign-off reads has no antenna
  values. ``make signoff`` also runs a strict copy of the kit's antenna deck on the top's merged GDS. On run top-43
  it found no gate input over a ratio of 220, and three from 200.3 to 201.7, all on registers of the top's own logic.
- Flat timing at the top. Sign-off timed the top on the slice's Liberty models, and our flat timing check across both
  levels is separate.
- IR drop beyond the static case, fed as described under Power.
- Equivalence in scan, since the netlists were compared with ``scan_en`` and ``scan_mode`` low.

Views
-----

``make views`` builds the hand-off views of both levels from their final databases, in ``build/views/ete_slice/``
and ``build/views/ete_top/``, and prints the figures of these notes (``make views-summary`` prints them again). It is
part of ``make signoff``, and ``make views-bad`` shows that its checks fail on bad views.

====================================== ==========================================================================
File (``ete_top``, and the same for    Contents
``ete_slice``)
====================================== ==========================================================================
``ete_top.gds``                        final layout, with the slices' and the SRAMs' GDS merged in
``ete_top.lef``                        abstract, with the antenna values of every signal pin
``ete_top_CORNER.lib``                 timing model of each corner (``slow``, ``typ``, ``fast``), each written in
                                       a session of its own on that corner's extracted parasitics, with
                                       propagated clocks
``ete_top_CORNER.spef``                parasitics of each corner
``ete_top.v``, ``ete_top_pg.v``        netlist without the physical cells, and with every cell and the supplies
``ete_top_MODE.sdc``                   constraints of each mode (``func``, ``shift``), written by the timer with
                                       every budget resolved, standing alone
``reports/ete_top_MODE.timing``        worst port slacks and clock insertion delays of each mode
``reports/ete_top_MODE.check``         the netlist, SDC and parasitics read back in OpenSTA, whose slacks must
                                       agree with the database's
``reports/ete_top_CORNER_latency.rpt`` clock latency at each corner
====================================== ==========================================================================

The pin table of these notes is written from the views and the top's final DEF with::

    python3 scripts/pin_table.py --lef build/views/ete_top/ete_top.lef \
      --def build/ete_top/results/ihp-sg13g2/ete_top/eco/6_final.def \
      --slice-lef build/views/ete_slice/ete_slice.lef --run top-NN --out doc/integration_pins.rst
