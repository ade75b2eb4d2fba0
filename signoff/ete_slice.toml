include = "signoff/ete_slice.limits.toml"
design = "designs/ete_slice.json"

[files]
synth = "build/ete_slice/results/ihp-sg13g2/ete_slice/base/1_2_yosys.v"
odb = "build/ete_slice/results/ihp-sg13g2/ete_slice/base/6_final.odb"
gds = "build/ete_slice/results/ihp-sg13g2/ete_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ete_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ete_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"
