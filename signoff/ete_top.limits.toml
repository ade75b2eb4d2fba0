# Balkhash-ETE top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                    # ceiling: twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5                # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"          # TopMetal2 carries the chip's power
top_supply_layer = "TopMetal1"

# Clocks: functional mode first, then scan shift at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0                 # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                 # 20 MHz
uncertainty_ns = [0.05, 0.26]

# Frame interfaces: buffer manager (north) and MAC cluster (south)
[[timing.port]]
name = "bm*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload: frames per second per slice, minimum-size frames with a double push
[[goal]]
figure = "bench_slice_mpps"
min = 23.0

# First beat in to first beat out, without bank contention
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline at RTL freeze: all cells and macros of the routed levels (5.063 mm2) at 53% utilization,
# a strip of about 4.5:1, 6497 um by 1480 um
[[goal]]
figure = "die_area_um2"
min = 9400000
max = 9850000

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.2
max = 4.8
