# Top-level modes

[[mode]]
name = "func"
sdc = ["constraints/xeng_func.sdc", "constraints/xeng.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xeng_shift.sdc"]

# Scan chains in function, which the specification leaves open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
