Slice timing at placement
=========================

The first placement of the slice's RTL (commit f5d154c) missed setup by 2.46 ns::

  ete_slice 3_place func: setup WNS -2.459 ns, TNS -977.9 ns, hold WNS -0.674 ns

ORFS repairs only design rules at placement. repair_design had built its high-fanout trees from
``sg13g2_buf_1``: the reset from ``core_rst_n`` reached the registers' ``RESET_B`` through nine of
them (5.1 ns), and the hold buffer's read select (``u_hold/read_select``) reached the rewriter through
seven (5.8 ns of 9.7). A setup repair after resizing (``flow/common/resize.tcl``) now runs before
detailed placement, so the placed figures show the logic.

============================  ===========  ============
Functional mode, slow corner  Before       After
============================  ===========  ============
Setup WNS                     -2.459 ns    -0.006 ns
Setup TNS                     -977.9 ns    -0.0 ns
Hold WNS (ideal clocks)       -0.674 ns    -0.666 ns
Placed cells                  23,861       23,861
============================  ===========  ============

The paths that bind afterwards are the spine's inputs: ``cfg_sel`` to ``u_regs/address`` (-0.01 ns)
and the recovery check from ``core_rst_n`` into the slice's asynchronously reset registers (+0.01 ns),
both against the 5.5 ns spine budget, and the hold buffer's read select into ``u_flow.frames``
(+0.03 ns). The reset reaches 5,203 registers in the 2.9 ns that the budget leaves, which a register
on ``core_rst_n`` inside the slice would relax. Hold is left for the repair after the clock tree.
