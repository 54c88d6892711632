# Global route again after the repairs

# The incremental routes after the repairs at global route, about 170 buffers, leave one
# track of overflow beside u_part1 (run r08). A fresh route of every net with the repaired
# netlist and 100 congestion rounds clears it.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
