# Hold repair on extracted wires after detailed routing

# The hold buffers were sized on estimated wires. The router's own repair extracts,
# pads the ends that meet hold too narrowly, routes and extracts again.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
