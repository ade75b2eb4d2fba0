Top straps over the slices
==========================

The first top placement had the slices at 1110 um pitch over 74 um TopMetal1 straps. place_macro
snapped every slice origin to the 0.48 um site grid, and 1110 um is 2312.5 sites, so slices 1 and 3
moved by 0.24 um and their straps no longer met the top's. The floorplan check showed it::

  u_slice0 1789440 11340
  u_slice1 2899200 11340
  FAIL supplies: VDD straps on TopMetal1 are off a common 74.0 um pitch: phases 23.280 23.520 ...

The slice pitch is now 1113.6 um (2320 sites, fifteen straps of 74.24 um), with a slice width of
1074.24 um and a channel of 39.36 um, and the top computes slice origins on the site grid itself. The
check now also holds every slice strap to a top strap of the same net with exactly its edges.

===============  ===================  =========
Slice placement  Before               After
===============  ===================  =========
Slice pitch      1110 um              1113.6 um
Strap pitch      74 um                74.24 um
Channel          39.6 um              39.36 um
Slice phases     two (0.24 um apart)  one
===============  ===================  =========

The slice at the new width placed at -0.026 ns setup WNS and 61.4% utilization.
