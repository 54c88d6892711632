# Fresh global route after the repairs

# The incremental routes after the repairs left a track of overflow at a band's mouth, where
# a fresh route of every net with 100 congestion rounds finds room
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
