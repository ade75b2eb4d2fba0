Shared tie cells
================

Every register in the kit has a reset pin, so a register without a reset in the RTL has its ``RESET_B``
tied high. The floorplan's ``repair_tie_fanout`` gives each tied pin a tie cell of its own, which made tie
cells the largest group after logic in the placed slice (4,702 of 23,964 cells), and most of the gap to the
estimate of about 17,000 cells.

A script before placement repair (``flow/common/ties.tcl``, the ``PRE_RESIZE_TCL`` hook) now takes the
tied pins of each kind after global placement, orders them in a serpentine over 12 um rows and gives each
run of up to eight pins (``TIE_FANOUT``, the kit's fanout limit) one tie cell at the run's centre. Nets that
reach a port keep their cell. Detailed placement then legalises the new cells::

  ties: sg13g2_tiehi 4138 cells for 4138 pins, now 518
  ties: sg13g2_tielo 284 cells for 284 pins, now 36

The same RTL commit (``OUT_FIFO_DEPTH`` of 2) gives these figures. The count with one cell per pin is
the shared run's count with its ties put back, since that run stopped in the resizer, where the script was
first tried: ORFS clears the platform's tie variables before the placement stages, so the script reads its
own ``TIE_CELLS``.

===========================  =============  =============
Placed slice (3_place)       One per pin    Eight per cell
===========================  =============  =============
Tie cells                    4,422          554
All cells                    22,793         18,925
===========================  =============  =============

Setup and hold do not change, since every tie net is constant.
