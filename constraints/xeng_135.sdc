# Top-level constraints, 135 MHz grade

# Main clock
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 16.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# Sample input
set sample_in [get_ports {in_valid in_data[*]}]
set_input_delay {*}$main -max 3.5 $sample_in
set_input_delay {*}$main -min 0.0 $sample_in
set_output_delay {*}$main -max 3.5 [get_ports in_ready]
set_output_delay {*}$main -min 0.0 [get_ports in_ready]

# Block strobe
set_input_delay {*}$main -max 4.3 [get_ports blk_strobe]
set_input_delay {*}$main -min 0.0 [get_ports blk_strobe]

# Visibility output
set_input_delay {*}$main -max 3.9 [get_ports vis_ready]
set_input_delay {*}$main -min 0.0 [get_ports vis_ready]
set visibility_out [get_ports {vis_valid vis_data[*] vis_last}]
set_output_delay {*}$main -max 3.9 $visibility_out
set_output_delay {*}$main -min 0.0 $visibility_out

# AHB-Lite slave, with hresetn timed as recovery and removal against hclk
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb -max 8.0 $ahb_in
set_input_delay {*}$ahb -min 0.0 $ahb_in
set_output_delay {*}$ahb -max 8.0 $ahb_out
set_output_delay {*}$ahb -min 0.0 $ahb_out

# Test controls and chains, chain 19 on hclk
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$main -max 2.0 $test_in
set_input_delay {*}$main -min 0.0 $test_in
set_input_delay {*}$main -max 2.0 [get_ports {scan_in[0:18]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_in[0:18]}]
set_output_delay {*}$main -max 2.0 [get_ports {scan_out[0:18]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[0:18]}]
set_input_delay {*}$ahb -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ahb -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[19]}]

# Give rst_n a delay on clk only so that no input lacks one, since the bound below governs
set_input_delay 0.0 -clock clk [get_ports rst_n]
# Bound rst_n as an asynchronous input
set_max_delay 7.4 -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n, whose release the reset synchronizer retimes
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Bound synchronizer inputs and qualified held data from clk to under one clk period of the grade
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound synchronizer inputs and qualified held data from hclk to under one clk period of the grade
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Skip hold from clk to hclk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Skip hold from hclk to clk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
