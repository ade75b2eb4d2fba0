Slice global route and the parser band
======================================

The first global route of the slice after the clock tree ended with overflow::

  Metal3          159577         90772           56.88%             1 /  0 / 23
  Metal4          226317         77836           34.39%             0 /  2 / 62
  Metal5          305758         64306           21.03%             3 /  0 / 147
  TopMetal1        48942          9592           19.60%             0 /  1 / 27
  Total           832243        294700           35.41%             4 /  3 / 259
  [ERROR GRT-0116] Global routing finished with congestion.

Overall usage was only 35%. The overflowing tiles all lay between x = 300 and 800 um and y = 1000 and
1230 um, over the upper translation macro and in the 60 um band above it. That band holds the parser and
hash, the escape of the upper macro's pins (which face north) and the spine pins of the slice's west half.
Over the macro only Metal5 and TopMetal1 are free, and Metal5 also carries the macro grid's straps, so the
nets that did not fit in the band spilled over the macro and overflowed there.

Two changes were tried, each from the same placement where possible:

- Lower global-route adjustments (Metal3 0.4, Metal4 and above 0) on the same placed and clock-tree
  database: no overflow. It was not kept, since the stock adjustments are what keeps detailed routing
  short on this kit.
- ``PARSER_BAND`` of 120 um instead of 60, so that both macros stand 60 um further south: no overflow with
  the stock adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The slice is 1240 um tall and the
  macros take 383 um of it, so the band costs nothing elsewhere.

=============================  =============  ===================  =============
Global route, slice            Band 60 um     Band 60, adjusted    Band 120 um
=============================  =============  ===================  =============
Overflow                       259            0                    0
Usage                          35.4%          28.0%                36.9%
Wire length                    2.73 m         2.60 m               2.81 m
Setup WNS after the tree       +0.037 ns      (same database)      -0.065 ns
=============================  =============  ===================  =============

The 120 um band is kept. Its first run went on to the flow's own repair at global route, which spent nine
minutes on hold, left 124 endpoints short of the 0.05 ns margin (``RSZ-0064``) and then ended congested in
its incremental route. Without any repair there, the global-route parasitics showed what placement had
missed: nets of the configuration read multiplexer cross the translation macros, and one ``sg13g2_nor2_1``
drove 0.30 pF over 660 um with a 3.8 ns slew::

  u_regs/_3388_/Y (sg13g2_nor2_1)     2.72   10.41
  u_regs/cfg_rdata[3]$_DFF_PN0_/D            11.41   slack -1.49

``flow/common/grt_repair.tcl`` now runs repair_design on the global-route parasitics, with an incremental
route and legalisation after it, and then the antenna repair. A setup repair after that gained 0.06 ns but
left the incremental route congested again, so it was dropped, and hold stays with the repair after the
tree. The flow's own antenna step has to be skipped, since repair_design after it stops on the diodes'
nets (``EST-0104``).

=============================  ===============  ================  =================
Global route, band 120 um      No repair        repair_design     + setup repair
=============================  ===============  ================  =================
Setup WNS (slow, GRT RC)       -1.49 ns         -0.196 ns         -0.139 ns
Setup TNS                      -92.8 ns         n/a               -0.6 ns
Overflow after repair          0                0                 congested
=============================  ===============  ================  =================
