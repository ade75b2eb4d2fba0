include = "signoff/ete_top.limits.toml"
design = "designs/ete_top.json"

[files]
synth = "build/ete_top/results/ihp-sg13g2/ete_top/base/1_2_yosys.v"
odb = "build/ete_top/results/ihp-sg13g2/ete_top/eco/6_final.odb"
gds = "build/ete_top/results/ihp-sg13g2/ete_top/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ete_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ete_top_shift.sdc"]

[[macro]]
name = "ete_slice"
lef = "build/ete_slice/views/ete_slice.lef"
gds = "build/ete_slice/results/ihp-sg13g2/ete_slice/eco/6_final.gds"
lib = { slow = "build/ete_slice/views/ete_slice_slow.lib", typical = "build/ete_slice/views/ete_slice_typ.lib", fast = "build/ete_slice/views/ete_slice_fast.lib" }

# Scan: 20% of the period for the tester
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "bm*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "mac*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"
