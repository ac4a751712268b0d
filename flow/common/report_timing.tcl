# ==============================================================================
# report_timing.tcl
# Slow-corner setup after placement, by register group
# ==============================================================================

set reports $::env(CLCT_REPORTS)
set kit     $::env(FLOW_HOME)/platforms/sky130hd

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}

# Functional mode, with the derates and uncertainty of the SDC
set ::env(CLCT_SDC_MODE) func
read_sdc $::env(CLCT_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.txt

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# Worst slack and count of failing ends for each register name without its
# bit index, so that every pipeline stage shows as one line.
set groups [dict create]
set file [open $reports/setup_ends.txt]
while {[gets $file line] >= 0} {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line end-1]]} {
        continue
    }
    set end [lindex $line 0]
    set slack [lindex $line end-1]
    regsub {/[A-Z_]+$} $end {} group
    regsub {\$.*$} $group {} group
    regsub {(\[[0-9]+\])+$} $group {} group
    if {![dict exists $groups $group]} {
        dict set groups $group [list $slack 0 0]
    }
    lassign [dict get $groups $group] worst ends failing
    set worst [expr {min($worst, $slack)}]
    incr ends
    if {$slack < 0} {
        incr failing
    }
    dict set groups $group [list $worst $ends $failing]
}
close $file

set rows {}
dict for {group values} $groups {
    lappend rows [concat [list $group] $values]
}
set table [open $reports/stages.txt w]
puts $table [format "%-60s %9s %6s %8s" "register group" "slack ns" "ends" "failing"]
foreach row [lsort -real -index 1 $rows] {
    lassign $row group worst ends failing
    puts $table [format "%-60s %9.3f %6d %8d" $group $worst $ends $failing]
}
close $table

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $reports/summary.txt w]
puts $summary "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $summary "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $summary
report_design_area >> $reports/summary.txt
