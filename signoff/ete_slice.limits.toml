# Balkhash-ETE slice partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # ceiling: twice the slice's estimate of 17,000

[limits]
ir_drop_pct = 1.5                # the slice's share of the 3% per rail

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
name = "*"
modes = ["shift"]
period_ns = 50.0                 # 20 MHz
uncertainty_ns = [0.05, 0.26]
