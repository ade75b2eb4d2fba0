Slice: the last repair along the kept global routes
===================================================

The last repair of slice-24 sized the routed slice to +0.007 ns, then wrote the placement without wires and
routed it again from global route. The new global route put 0.2 pF on a ``nand2_1`` in the decision logic, and
sign-off read -1.44 ns. Three more faults of slice-24 had causes that the repair could not reach:

- the west-facing SRAM's read-data nets came out at up to 95 fF against 64 fF, and one address input at
  0.619 ns against 0.595 ns of slew, where repair at global route had seen them inside its 20% margin;
- one leaf net of a gated register block ran about 700 um from its ``buf_16`` to four registers, and reached
  the far one at 233 ps of slew at the typical corner against 150 ps;
- a hold buffer went in beside its driver and drove 220 um of wire to an SRAM address pin.

Changes
-------

The repair (``flow/common/eco.tcl``) now keeps the database's guides. Only the nets of new, resized or moved
cells get new global routes (``global_route -start_incremental`` around the repair, with every unchanged cell
locked during legalisation). Keeping the wires as well failed: the router misreads some of its own wires when
it reads them back, a turn whose next point has a wire extension coming back as one diagonal segment::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(147.36, 0.84) end=(148.32, 1.68), layer Metal4 on net mac_data[13]

so every signal wire is removed and the router lays each net again inside its old guides. The repair also
runs ``repair_design`` once more after the hold buffers, and writes the routed database of the variant ``eco``
itself. The flow's copy of the SRAM views states 0.040 pF for the read data and 85% of each transition limit.
The clock tree's repair buffers every clock wire longer than 300 um (``repair_clock_nets``).

Results
-------

Slice-25 had these changes with the old margins. The repaired slice read +0.021 ns before routing and -0.799 ns
once routed and extracted, again on the port's remap select (``parse_port`` through four ``buf_1`` fanout
levels and an ``inv_1`` with 0.258 pF). That net's routed capacitance was 1.47 times its global-route estimate,
while over a sample of 900 nets the two agreed within 1% in total (17% low above 0.1 pF), so the gap is in a
few long nets and not a wrong layer value. Slice-26 keeps 0.5 ns in hand at the tree's repair and 0.3 ns in
the last repair.

=======================  ==================  ==================  ==================
Figure                   slice-24            slice-25            slice-26
=======================  ==================  ==================  ==================
global route, setup      -0.220 ns           -0.216 ns           +0.070 ns
routed, before repair    -0.455 ns           -0.845 ns           -1.027 ns
after repair, estimated  +0.051 ns           +0.021 ns           +0.082 ns
routed again             -1.441 ns           -0.799 ns           -0.650 ns
sign-off setup           -1.441 ns (11)      not run             -0.262 ns (1)
sign-off hold            +0.010 ns           not run             +0.029 ns
SRAM read data           95 fF               under 64 fF         under 64 fF
SRAM input slew          0.619 ns            0.723 ns            0.683 ns (A_DIN)
clock slew, typical      234 ps              not run             passes
=======================  ==================  ==================  ==================

The flow's own figure after routing (-0.650 ns) includes the recovery paths from ``scan_mode``, which sign-off's
functional mode holds constant. Sign-off's remaining setup miss is the port path from ``cfg_wdata[14]`` to
``u_xlate.macro_wdata[14]``. Routing again inside the old guides took 13 minutes on slice-25, and 41 minutes on
slice-26, whose first pass left 15,064 violations and needed the router's stubborn-tile passes, then two
antenna rounds (17 diodes).

The clock buffers on long leaf wires cost port skew: 18 of the 1,400 port registers now sit up to 0.666 ns
from their mean at the slow corner, against 0.5 ns. The sign-off run of slice-26 ended::

  SIGNOFF OPEN ete_slice (not signed off): 25 passed; open: slack, clocks, electrical

Still open: the decision logic's remap select stays sensitive to routing, since ``ABC_AREA`` leaves it in
single-drive cells, the new clock buffers must be balanced by the tree builder instead of added after it, and
a data input of the SRAM still misses its slew limit.

A trial of the tree builder itself (slice-28, taken only to the tree) dropped the buffers after the tree and
gave ``clock_tree_synthesis`` a cluster diameter of 100 um and ``-balance_levels``. On placement estimates at the
slow corner the registers' clock arrivals then spread over 0.33 ns (2.143 to 2.469 ns) instead of 0.97 ns
(2.177 to 3.147 ns in slice-26), the register block's latest arrival fell from 3.147 to 2.450 ns, and the
worst clock pin slew was 0.175 ns against 0.146 ns.

Slice-29 took that tree to sign-off, built in a separate build folder with the flow of slice-26 otherwise
unchanged::

  SIGNOFF OPEN ete_slice (not signed off): 25 passed; open: slack, clocks, electrical

=======================  ==================  ==================
Figure                   slice-26            slice-29
=======================  ==================  ==================
sign-off setup           -0.262 ns (1)       -0.023 ns (1)
sign-off hold            +0.029 ns           +0.036 ns
port skew                0.666 ns (18)       passes
clock slew, typical      passes              253 ps (5 pins)
SRAM input slew          0.683 ns            0.612 ns
cell area                0.563 mm2           0.548 mm2
=======================  ==================  ==================

The last miss of setup is back in the decision logic (``plan_source_q[2]`` to ``build_edit_q[1]``). The long
leaf wire of the gated register block ``g_register[25]`` is still there (253 ps at its far register), so the
tree builder's clustering alone does not reach it.
