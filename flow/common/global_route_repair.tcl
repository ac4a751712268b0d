# ==============================================================================
# global_route_repair.tcl
# Slew, load, setup and hold repair on the global routes
# ==============================================================================

# The flow's own repairs at this step are skipped (SKIP_INCREMENTAL_REPAIR),
# because they pad hold at endpoints that already meet the margin. On the top
# of run 11 they put 364 delay cells in, one of them 0.76 ns at ss_100C_1v60
# on the worst setup path from a partition's segment pins into the sorter,
# whose hold slack was +0.41 ns at ff_n40C_1v95 with the cell and about +0.2
# ns without it. The same steps run here, and hold is mended only where an
# endpoint misses the margin. CLCT_HOLD_ARGS comes from the tool settings.
set reports $::env(REPORTS_DIR)

estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
    {*}$::env(CLCT_HOLD_ARGS) -verbose
global_route -start_incremental
detailed_placement
# The router writes its congestion report only where gcell edges are over
# their adjusted capacity. The gate before detailed routing reads this one,
# so an earlier run's copy is removed first, and a marker, written once the
# route has ended, tells the gate that the route ran and whether the report
# was written.
set last_report $reports/congestion_post_repair_timing.rpt
file delete -force $last_report $last_report.status
global_route -end_incremental -congestion_report_file $last_report
set status [open $last_report.status w]
puts $status "last incremental global route ended; congestion report [expr {[file exists $last_report] ? {written} : {not written}}]"
close $status
estimate_parasitics -global_routing
