# Partition constraints, 135 MHz grade

# Main clock
create_clock -name clk -period 7.407 [get_ports clk]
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

# Budgets count from the mean clock arrival at the port registers. The grade's are derived from
# flat timing of release 1.1's layout at 7.407 ns (run r16), in the port budget document.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Sample words from the router
set sample_in [get_ports {smp_valid smp_data[*] smp_chan[*] smp_half smp_first}]
set_input_delay {*}$main -max 2.5 $sample_in
set_input_delay {*}$main -min 0.0 $sample_in
set_output_delay {*}$main -max 4.0 [get_ports smp_ready]
set_output_delay {*}$main -min 0.0 [get_ports smp_ready]

# Phase load and apply from the evaluator
set phase_in [get_ports {ph_valid ph_addr[*] ph_data[*] ph_apply}]
set phase_bus [get_ports {ph_valid ph_addr[*] ph_data[*]}]
set_input_delay {*}$main -max 4.0 $phase_bus
set_input_delay {*}$main -min 0.0 $phase_bus
set_input_delay {*}$main -max 3.0 [get_ports ph_apply]
set_input_delay {*}$main -min 0.0 [get_ports ph_apply]

# Configuration, strap and status
set config_in [get_ports {cfg_enable cfg_intlen[*] part_id[*]}]
set_input_delay {*}$main -max 3.0 $config_in
set_input_delay {*}$main -min 0.0 $config_in
set status_out [get_ports {sts_set sts_idle}]
set_output_delay {*}$main -max 4.0 $status_out
set_output_delay {*}$main -min 0.0 $status_out

# Synchronized reset, timed as recovery and removal
set_input_delay {*}$main -max 2.5 [get_ports rst_n]
set_input_delay {*}$main -min 0.0 [get_ports rst_n]

# Readout chain between neighbours
set readout_in [get_ports {rdi_valid rdi_data[*] rdi_last}]
set readout_out [get_ports {rdo_valid rdo_data[*] rdo_last}]
set_input_delay {*}$main -max 4.0 $readout_in
set_input_delay {*}$main -min 0.0 $readout_in
set_output_delay {*}$main -max 4.0 $readout_out
set_output_delay {*}$main -min 0.0 $readout_out

# Readout ready, split toward rdo_ready, which enables the output stage without a register
set_input_delay {*}$main -max 3.5 [get_ports rdo_ready]
set_input_delay {*}$main -min 0.0 [get_ports rdo_ready]
set_output_delay {*}$main -max 5.0 [get_ports rdi_ready]
set_output_delay {*}$main -min 0.0 [get_ports rdi_ready]

# Test controls and chains
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$main -max 3.0 $test_in
set_input_delay {*}$main -min 0.0 $test_in
set_input_delay {*}$main -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$main -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[*]}]
