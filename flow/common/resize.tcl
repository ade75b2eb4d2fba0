# Setup repair at placement

# repair_design leaves chains of sg13g2_buf_1 on high-fanout selects and resets, which alone cost up to
# 5 ns at the slow corner. One setup repair here makes the placed figures those of the logic.
estimate_parasitics -placement
repair_timing_helper -setup
