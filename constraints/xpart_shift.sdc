# Partition scan shift mode

# Hold scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on in this mode
set_case_analysis 1 [get_ports test_mode]
# Hold the reset inactive, so that no pattern clears the chains
set_case_analysis 1 [get_ports rst_n]

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Functional ports at the tester's budget
set inputs [get_ports {smp_valid smp_data[*] smp_chan[*] smp_half smp_first ph_valid ph_addr[*] ph_data[*] ph_apply cfg_enable cfg_intlen[*] part_id[*] rdi_valid rdi_data[*] rdi_last rdo_ready}]
set outputs [get_ports {smp_ready sts_set sts_idle rdo_valid rdo_data[*] rdo_last rdi_ready}]
set_input_delay {*}$main -max 10.0 $inputs
set_input_delay {*}$main -min 0.0 $inputs
set_output_delay {*}$main -max 10.0 $outputs
set_output_delay {*}$main -min 0.0 $outputs

# Chains, with the run across the top added to the tester's budget
set_input_delay {*}$main -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$main -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]
