# Nottoway-XENG partition, low-power 135 MHz grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 17,000 cells; the ceiling allows for synthesis settings
cells = 34000

[limits]
# 3% a rail in all, shared with the top level
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossing bounds stay within one period of the faster clock
max_delay_ns = 7.4

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline fixed at RTL freeze: 1201.92 x 1296.96 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1558850

# Power at the workload at 135 MHz, typical corner
[[goal]]
figure = "power_mw"
max = 34.0
