# ==============================================================================
# clock_tree_repair.tcl
# Timing repair at both corners against the built tree
# ==============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# is known only once the tree stands, so the constraints are read again here.
# SDC_FILE is cleared by the flow at this step and CLCT_SDC names the file.
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold is mended only where an endpoint misses the margin (CLCT_HOLD_ARGS of
# the tool settings); see global_route_repair.tcl.
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(CLCT_HOLD_ARGS) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_clock_skew -digits 3
utl::info FLW 931 "clock_tree_repair: setup WNS [format %.3f [sta::worst_slack -max]] ns,\
    TNS [format %.3f [sta::total_negative_slack -max]] ns"
utl::info FLW 932 "clock_tree_repair: hold WNS [format %.3f [sta::worst_slack -min]] ns,\
    TNS [format %.3f [sta::total_negative_slack -min]] ns"
