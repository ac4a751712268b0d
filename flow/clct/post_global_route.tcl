# ==============================================================================
# post_global_route.tcl
# Antenna repair and a last slew repair on the top's global routes
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/place_padding.tcl
source $::env(CLCT_FLOW_DIR)/common/global_route_repair.tcl

# The repairs at global route end with hold repair, and the antenna
# repair adds buffers and diodes after that, and neither is repaired for
# slew again. In the partial sign-off of run 7, eight anode_out ports read
# up to 1.21 ns behind hold delay cells, and a long configuration net up to
# 1.24 ns at the input of an antenna buffer. So the antennas are repaired
# first, then the slew and load limits with the margins of the global route
# hook, and the antennas once more on the nets that this rerouted.
proc repair_antennas_and_check {name} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
    check_antennas -report_file $::env(REPORTS_DIR)/$name
}

repair_antennas_and_check grt_antennas_first.log

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental

repair_antennas_and_check grt_antennas.log
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
