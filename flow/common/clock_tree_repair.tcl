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

# A level's own work on the built tree, ahead of repair (the top's branch of
# partition clock pins)
if {[info exists ::env(CLCT_TREE_HOOK)] && $::env(CLCT_TREE_HOOK) ne ""} {
    source $::env(CLCT_TREE_HOOK)
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair removes buffers that a path does not need, and took the
# partition's rst_n buffer once the synchronizer stood beside the pin, which
# left the port driving logic directly. The buffers on the input ports' nets
# (the placement's port buffers, or the repair's buffer in their place) are
# kept from every later repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "*__buf_*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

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
