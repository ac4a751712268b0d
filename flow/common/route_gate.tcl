# ==============================================================================
# route_gate.tcl
# Setup slack and overflow of the global routes before detailed routing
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

# ------------------------------------------------------------------------------
# Overflow
# ------------------------------------------------------------------------------

# The congestion report of the last incremental global route lists each gcell
# edge whose usage exceeds its adjusted capacity. A missing report or an entry
# without its capacity and usage fails the gate.
set report $::env(CLCT_CONGESTION_REPORT)
if {![file readable $report]} {
    puts "route_gate: FAIL, no congestion report $report"
    exit 1
}
set edges 0
set tracks 0
set stream [open $report]
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr edges
    }
    if {[regexp {comment: capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr tracks [expr {$usage - $capacity}]
    } elseif {[string match "*comment:*" $line]} {
        puts "route_gate: FAIL, unread line in $report: $line"
        exit 1
    }
}
close $stream
puts "route_gate: $edges gcell edges over the adjusted capacity, $tracks tracks over"
if {$::env(CLCT_GATE_OVERFLOW) ne "any" && $edges > $::env(CLCT_GATE_OVERFLOW)} {
    puts "route_gate: FAIL, more than $::env(CLCT_GATE_OVERFLOW) gcell edges over the adjusted capacity"
    exit 1
}
if {$::env(CLCT_GATE_OVERFLOW) ne "any" && $edges > 0} {
    puts "route_gate: MISS, the target is no gcell edge over the adjusted capacity"
}
puts "route_gate: pass, detailed routing may start"
