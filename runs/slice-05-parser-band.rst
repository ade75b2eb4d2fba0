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
its incremental route. Timing is now repaired only after the clock tree (``SKIP_INCREMENTAL_REPAIR``), and
global routing only routes. Setup after the tree at the 120 um band is bound by the ``core_rst_n`` recovery
paths against the 5.5 ns spine budget, which the reset pipeline at the top is meant to relax.
