# ==============================================================================
# route_gate.tcl
# Setup slack on the global routes before detailed routing
# ==============================================================================

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}

set ::env(CLCT_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts "route_gate: setup WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns on the global routes"
if {$worst < $::env(CLCT_GATE_WNS)} {
    report_checks -path_delay max -group_path_count 5 -digits 3
    puts "route_gate: FAIL, setup WNS is below $::env(CLCT_GATE_WNS) ns"
    exit 1
}
puts "route_gate: pass, detailed routing may start"
