# Top-level scan shift mode, 135 MHz grade

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on in this mode
set_case_analysis 1 [get_ports test_mode]
# Hold rst_n inactive, so that no pattern clears the chains
set_case_analysis 1 [get_ports rst_n]
# Hold hresetn inactive, so that no pattern clears the hclk chain
set_case_analysis 1 [get_ports hresetn]

# Shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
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

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# Ports on clk at the tester's budget
set main_in [get_ports {in_valid in_data[*] blk_strobe vis_ready scan_in[0:18]}]
set main_out [get_ports {in_ready vis_valid vis_data[*] vis_last scan_out[0:18]}]
set_input_delay {*}$main -max 10.0 $main_in
set_input_delay {*}$main -min 0.0 $main_in
set_output_delay {*}$main -max 10.0 $main_out
set_output_delay {*}$main -min 0.0 $main_out

# Ports on hclk at the tester's budget
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] scan_in[19]}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] scan_out[19]}]
set_input_delay {*}$ahb -max 10.0 $ahb_in
set_input_delay {*}$ahb -min 0.0 $ahb_in
set_output_delay {*}$ahb -max 10.0 $ahb_out
set_output_delay {*}$ahb -min 0.0 $ahb_out

# Crossings between clk and hclk
# Bound synchronizer inputs and qualified held data from clk, as in function
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound synchronizer inputs and qualified held data from hclk, as in function
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Skip hold from clk to hclk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Skip hold from hclk to clk, since the clocks are asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
