# Top-level modes, 135 MHz grade

[[mode]]
name = "func"
sdc = ["constraints/xeng_func.sdc", "constraints/xeng_135.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_135_shift.sdc"]

# Scan chains in function, which the specification leaves open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
