# Nottoway-XENG top level, low-power 135 MHz grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic is 13,000 cells; the ceiling allows for synthesis settings
cells = 26000

[limits]
# 3% a rail in all, shared with the partitions
ir_drop_pct = 1.5

[routing]
# The H-tree runs on TopMetal1 and TopMetal2
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
# Crossing bounds stay within one period of the faster clock
max_delay_ns = 7.4

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Sample input
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Visibility output
[[timing.port]]
name = ["vis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Block strobe
[[timing.port]]
name = ["blk_strobe"]
modes = ["func"]
input_ns = [0.0, 4.3]

# AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# One time sample every 480/cells cycles, never faster than the input's 24
[[goal]]
figure = "sample_period_ratio"
value = "bench_sample_cycles / max(480 / bench_array_cells, 24)"
max = 1.0

# Outline fixed at RTL freeze: 2608.32 x 2646.00 um around the four partitions
[[goal]]
figure = "die_area_um2"
max = 6901620

# Power at the workload at 135 MHz, typical corner, the four partitions included
[[goal]]
figure = "power_mw"
max = 143.5
