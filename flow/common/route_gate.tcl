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
# edge whose usage exceeds its adjusted capacity. The router writes it only
# where such edges exist, so the repair hook (global_route_repair.tcl)
# removes an earlier copy before that route and writes a status file after
# it. A missing or unread status file, a report that the status does not
# name, or an entry without its capacity and usage fails the gate. Only a
# status that says the route ended without writing the report counts as no
# edge over.
set report $::env(CLCT_CONGESTION_REPORT)
set status_file $report.status
if {![file readable $status_file]} {
    puts "route_gate: FAIL, no status of the last incremental global route ($status_file)"
    exit 1
}
set stream [open $status_file]
set status [string trim [read $stream]]
close $stream
set edges 0
set tracks 0
if {$status eq "last incremental global route ended; congestion report not written"} {
    if {[file exists $report]} {
        puts "route_gate: FAIL, $report exists, but the status says it was not written"
        exit 1
    }
    puts "route_gate: the last incremental global route ended and wrote no congestion report"
    set lines {}
} elseif {$status eq "last incremental global route ended; congestion report written"} {
    if {![file readable $report]} {
        puts "route_gate: FAIL, no congestion report $report"
        exit 1
    }
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
} else {
    puts "route_gate: FAIL, unread status of the last incremental global route: $status"
    exit 1
}
foreach line $lines {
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
if {[llength $lines] && $edges == 0} {
    puts "route_gate: FAIL, $report was written but names no gcell edge"
    exit 1
}
puts "route_gate: $edges gcell edges over the adjusted capacity, $tracks tracks over"
if {$::env(CLCT_GATE_OVERFLOW) ne "any" && $edges > $::env(CLCT_GATE_OVERFLOW)} {
    puts "route_gate: FAIL, more than $::env(CLCT_GATE_OVERFLOW) gcell edges over the adjusted capacity"
    exit 1
}
if {$::env(CLCT_GATE_OVERFLOW) ne "any" && $edges > 0} {
    puts "route_gate: MISS, the target is no gcell edge over the adjusted capacity"
}
puts "route_gate: pass, detailed routing may start"
