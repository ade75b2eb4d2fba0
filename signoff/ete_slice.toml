include = "signoff/ete_slice.limits.toml"
design = "designs/ete_slice.json"

[files]
synth = "build/ete_slice/results/ihp-sg13g2/ete_slice/base/1_2_yosys.v"
odb = "build/ete_slice/results/ihp-sg13g2/ete_slice/eco/6_final.odb"
gds = "build/ete_slice/results/ihp-sg13g2/ete_slice/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ete_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ete_slice_shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Frames: the top's budgets less 0.1 ns for the spine crossing
[[timing.port]]
name = "bm*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "mac*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]

# Spine: the top's registers take 5.5 ns of each cycle, except those locked over the slice's pins
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 1.5]

[[timing.port]]
name = "mbr_rsp*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "mbr_req*"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "cfg_sel"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "cfg_write"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "cfg_ack"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "evt*"
output_ns = [0.0, 5.5]

# Scan: the top's 20% of the period plus 2.3 ns of top-level wire
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 12.3]
output_ns = [0.0, 12.3]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# The slice alone with late membership answers, which the top's fixed 6 cycles never give
[[extra_bench]]
top = "ete_slice_tb"
files = ["tb/slice/ete_slice_tb.sv"]
plusargs = ["+test=alternate +latency=12", "+test=member +latency=16", "+test=random +seed=1", "+test=random +seed=2"]
