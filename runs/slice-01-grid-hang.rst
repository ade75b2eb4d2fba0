Slice grid generation hung
==========================

The first floorplan of the slice stopped in the power grid step for 30 minutes without output after
its second ``Inserting grid: core`` line, and was stopped by hand::

  [INFO PDN-0001] Inserting grid: core
  [INFO PDN-0001] Inserting grid: sram - g_way\[0\].u_xlate/u_sram
  [INFO PDN-0001] Inserting grid: sram - g_way\[1\].u_xlate/u_sram
  [INFO PDN-0001] Inserting grid: core

The grid script ended with ``pdngen``, and ORFS's own ``pdn.tcl`` calls ``pdngen`` again after
sourcing ``PDN_TCL``. The same script with a single ``pdngen`` finished in 0.7 s in a session of its
own. The grid scripts now only define grids and connections.

An earlier attempt had failed at once with PDN-0179 (unrepaired channels on Metal1). It had horizontal
Metal5 straps in the core grid, which run parallel to the Metal1 rails and never cross them. The core
grid is now Metal1 rails under TopMetal1 straps; Metal5 straps are used only over the SRAMs, where they
cross the macros' Metal4 supply pins.

========================  ==============  ============
Grid                      Before          After
========================  ==============  ============
Core Metal5 straps        PDN-0179        removed
``pdngen`` calls          2 (hang)        1 (0.7 s)
========================  ==============  ============
