include = "signoff/ete_top.limits.toml"
design = "designs/ete_top.json"

[files]
synth = "build/ete_top/results/ihp-sg13g2/ete_top/base/1_2_yosys.v"
odb = "build/ete_top/results/ihp-sg13g2/ete_top/base/6_final.odb"
gds = "build/ete_top/results/ihp-sg13g2/ete_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ete_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ete_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"
