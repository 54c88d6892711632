# Partition modes and port budgets, 135 MHz grade

# Budgets derived at 7.407 ns from flat timing of release 1.1's layout (run r16), as in the
# port budget document's table for the grade

[[mode]]
name = "func"
sdc = ["constraints/xpart_func.sdc", "constraints/xpart_135.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpart_shift.sdc"]

# Sample words from the router
[[timing.port]]
name = ["smp_valid", "smp_data*", "smp_chan*", "smp_half", "smp_first"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["smp_ready"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Phase load and apply, broadcast from the evaluator
[[timing.port]]
name = ["ph_valid", "ph_addr*", "ph_data*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ph_apply"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Configuration and strap
[[timing.port]]
name = ["cfg_enable", "cfg_intlen*", "part_id*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Status to the control plane
[[timing.port]]
name = ["sts_set", "sts_idle"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Synchronized reset, timed as recovery and removal
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

# Readout chain, split so that a hop between neighbours closes
[[timing.port]]
name = ["rdi_valid", "rdi_data*", "rdi_last"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rdo_valid", "rdo_data*", "rdo_last"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rdo_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rdi_ready"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan chains through the top
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0
