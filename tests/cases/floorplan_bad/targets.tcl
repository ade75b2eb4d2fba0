# Targets of the bad case: the database breaks each of them once
set utilization {0.45 0.62}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist {MX}}
set keepout 10.0
set pin_sides {
  north {clk scan_* d}
  south {q}
}
set top_layer TopMetal1
set forbidden_layers {TopMetal2}
set supply_pin_layer TopMetal1
set strap_pitch 74.0
set chains {core_clk 1}
set chain_spread 0.05
