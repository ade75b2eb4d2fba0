Integration notes
=================

Balkhash-ETE is delivered as one hard block, ``ete_top``, with the four ``ete_slice`` partitions already placed inside
it. Chip integration places it between the buffer manager to the north and the MAC cluster to the south, and feeds its
power from the chip's TopMetal2 grid. The functional behaviour at the ports is in the interface specification.

Outline and pins
----------------

============================ ===================================================================================
Item                         Value
============================ ===================================================================================
Die                          6200 um by 1400 um, origin at the south-west corner
Slices                       1074.24 um by 1240 um each, 1113.6 um apart (39.36 um channels), slice 0 at the west
Frame pins                   ``bm{s}_*`` on the north edge directly above slice s, ``mac{s}_*`` on the south edge
                             directly below it, on Metal4, in the slice's own pin order
West edge                    clocks, resets, APB and scan on Metal3, between the two pairs of membership banks
Routing layers               Metal1 to TopMetal1 inside the block; nothing is drawn on TopMetal2
============================ ===================================================================================

The frame pins of slice s line up with its own pins, so the buffer manager's and the MACs' wires should arrive
straight from the north and south. The port budgets at the block's pins are 3.9 ns of input delay on ``bm*``, 3.5 ns of
output delay on ``mac*`` and 10 ns on APB, each counted from the mean clock arrival at the block's port registers. Every
port is driven and loaded as ``sg13g2_buf_4`` with 20 fF.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, VDD and VSS alternating at a pitch of 74.24 um. The
slices' straps lie exactly under the top's. Inside, Metal1 rails join the straps through via stacks. The top's
membership banks get horizontal Metal5 straps across their Metal4 supply pins. In the slices the translation macros
stand turned, so their Metal4 supply pins run east-west and the TopMetal1 straps join them directly, with one cut per
via layer at each crossing.

The chip's grid is assumed to run horizontal TopMetal2 straps over the block, a VDD and a VSS strap every 200 um, VDD at
y = 50 + 200k um and VSS at y = 150 + 200k um from the die's south edge. The block is fed only where those straps cross
its TopMetal1 straps, and the top's IR-drop analysis takes exactly those crossings as its sources (about 580 a rail,
written into the top's sign-off configuration by ``scripts/power_sources.py``). A coarser TopMetal2 pitch needs a new
analysis. The 3% static IR-drop limit of each rail is shared as 1.5% in the slice and 1.5% in the top, because the
drops of the two levels add.

Clocks and resets
-----------------

``core_clk`` (115 MHz) and ``apb_clk`` (50 MHz) are asynchronous to each other and enter on the west edge. Both resets are
active low and asynchronous at the block's pins; each is synchronized inside. ``core_rst_n`` must be low for at least 4
``core_clk`` cycles and ``apb_rst_n`` for 4 ``apb_clk`` cycles, with both clocks running. After ``core_rst_n`` rises the
block clears its tables for 512 cycles before it takes frames; software can poll ``STATUS.core_ready``.

Scan
----

``scan_mode`` holds every reset inactive and opens every clock gate under ``scan_en``. There are 21 chains: 0 to 15 in
the slices (four each), 16 to 19 of ``core_clk`` registers in the top and 20 of ``apb_clk`` registers. The shift mode is
timed at 20 MHz on both clocks.

Views
-----

The hand-off views of each level are its GDS, a LEF abstract, Liberty for the slow, typical and fast corners (each
written in a session of its own), the final netlist, SPEF and the SDC of both modes (``sdc/``). ``make slice-views``
builds the slice's LEF and Liberty, which are the views the top is built with. The top's own abstract and timing views
are not built yet.
