# ete_top floorplan and scan targets

# Cells and macros over the core, with each slice's own placed area: 53% planned
set utilization {0.48 0.60}
set block_areas {ete_slice build/ete_slice/reports/ihp-sg13g2/ete_slice/base/placed_cell_area.txt}

# Membership banks in name order: columns of four, rows mirrored in pairs; slices upright
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist {MX R0 MX R0 MX R0 MX R0}
  ete_slice {R0 R0 R0 R0}
}
set keepout 10.0

# Pin edges
set pin_sides {
  north {bm*}
  south {mac*}
  west {core_clk apb_clk core_rst_n apb_rst_n apb_* scan_*}
}

# Layers
set top_layer TopMetal1
set forbidden_layers {TopMetal2}
set supply_pin_layer TopMetal1
set strap_pitch 74.24

# Scan: the top's own chains, four on core_clk and one on apb_clk
set chains {core_clk 4 apb_clk 1}
set chain_spread 0.05
