# Kuchipudi-AZI partition (azi_part): limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# estimated at 26,000 instances; the planned size is set at twice that, and
# sign-off allows 1.5 times the planned size
cells = 52000

[limits]
# 3% static drop per rail, shared equally between partition and top
ir_drop_pct = 1.5

[routing]
# partitions route Metal1 to Metal5; grid on Metal5 and TopMetal1
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core_clk 155 MHz, setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.194]

# scan shift 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
