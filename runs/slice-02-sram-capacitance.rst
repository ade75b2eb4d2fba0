SRAM read-data capacitance limit
================================

Placement of the slice stopped in repair_design::

  [ERROR RSZ-0169] Max cap for driver g_way\[1\].u_xlate/u_sram/A_DOUT[9] of type
  RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

All three corners of the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` Liberty give the read data
``max_capacitance : "6.4e-14"`` while the library's unit is 1 pF, so the limit reads as 64 zF instead of
the 64 fF that the value means in farads. The Makefile writes a run-time copy of each corner's view to
``build/kit`` with ``max_capacitance : 0.064`` and the flow reads that copy. Nothing from the kit is
committed.

Sign-off reads the kit's own Liberty, so its electrical check will report every ``A_DOUT`` pin of the
ten macros. Those pins need a ``[[timing.macro_pin]]`` entry with this reason, or the corrected view as
the macro's ``lib``. This is not checked yet.
