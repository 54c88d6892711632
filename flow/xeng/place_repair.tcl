# Setup repair at placement

# Repair before legalization, so that the port and reset buffering that the resizer left
# slow gets sized up while cells can still move
estimate_parasitics -placement
repair_timing_helper -setup
