# ete_slice floorplan and scan targets

# Cells and macros over the core: 53% planned, and the first placed areas set the outline
set utilization {0.45 0.62}

# Translation macros in name order (way 0, way 1): upright side by side, pins facing each other
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist {R90 R270}}
set keepout 10.0

# Pin edges
set pin_sides {
  north {core_clk core_rst_n bm_* cfg_* mbr_* evt_* scan_*}
  south {mac_*}
}

# Layers
set top_layer TopMetal1
set forbidden_layers {TopMetal2}
set supply_pin_layer TopMetal1
set strap_pitch 74.24

# Scan: four chains on core_clk, each within 5% of the mean length
set chains {core_clk 4}
set chain_spread 0.05
