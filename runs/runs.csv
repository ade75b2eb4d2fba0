run,level,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,cells,record
slice-01,ete_slice,stand-in,floorplan,,,,,,,,slice-01-grid-hang.rst
slice-02,ete_slice,stand-in,resize,,,,,,,,slice-02-sram-capacitance.rst
slice-03,ete_slice,rtl f5d154c,3_place,-2.459,-977.9,-0.674,,,486978,23861,slice-03-placement-repair.rst
slice-04,ete_slice,rtl f5d154c,3_place,-0.006,-0.0,-0.666,,,486978,23861,slice-03-placement-repair.rst
slice-05,ete_slice,rtl f5d154c,3_place,-0.026,-0.0,-0.682,,,487656,23964,top-01-strap-phase.rst
top-01,ete_top,stand-in,3_place,-0.687,-1.9,-0.372,,,,,top-01-strap-phase.rst
top-02,ete_top,rtl c05a1da,3_place,-0.454,-16.4,-0.612,,,376180,20448,top-02-first-placement.rst
