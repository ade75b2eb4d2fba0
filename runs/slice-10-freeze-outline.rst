Slice at the outline of RTL freeze
==================================

Run slice-30 (commits b442cba to 31abf3d, kept build folder, 8 threads) builds the slice at the outline that the
specification derives at RTL freeze (Floorplan, Die outline at RTL freeze): 1148.48 um by 1320 um instead of
1074.24 um by 1240 um. Nothing else of the slice's flow changed against slice-29. The global-route repair of
that run still ran before the router's incremental mode; the clean checkout that followed (slice-31) runs it
inside it.

The slice's core is 58.0% used (57.7% planned), against 65% before. With the room, the placer keeps the gated
register blocks together: the block that hung its far registers on one 525 um leaf wire in slice-29
(``g_register[25]``, 253 ps of clock slew at the typical corner) now has no clock pin over 80 ps at global route,
and sign-off reads 122 ps at worst. The decision logic's remap select, which moved by up to 1 ns between global
route and extraction, is no longer among the worst paths.

::

  slack: setup 0.130 ns (u_regs/g_register[0].register_q[5] to u_xlate.macro_address0[6]), hold 0.036 ns
  clocks: slew 122.1 ps at the typical corner, port skew 0.131 ns, clock skew 0.313 ns
  drc: 0, ir: 0.12% (1.495 mV)

=============================  ===============  ===============
Figure                         slice-29         slice-30
=============================  ===============  ===============
Die                            1074.24 x 1240   1148.48 x 1320
Utilization                    65%              58.0%
Global route overflow, slack   0, n/a           0, +0.155 ns
Setup (sign-off, slow)         -0.023 ns        +0.130 ns
Hold (sign-off, fast)          +0.036 ns        +0.036 ns
Clock slew, typical            253 ps           122 ps
SRAM A_DIN slew                0.612 ns         met
Port skew                      met              0.131 ns
Placed cells                   22,511           22,400
=============================  ===============  ===============

Sign-off on this build (``build/signoff-s30``) passed every check but three rows of signoff/pending that no
longer name a miss, which it fails as stale, and its record of figures, which still held slice-29's. Both were
brought up to date in the commits after it. The flow's own last repair read -0.495 ns after routing with its own
constraints, where scan enable is left free; sign-off's modes do not time those paths.
