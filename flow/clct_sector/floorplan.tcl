# ==============================================================================
# floorplan.tcl
# Sector partition pins by edge
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/pins.tcl

# Pins keep 10 um from the corners.
set die   [[ord::get_db_block] getDieArea]
set from  10.0
set to    [expr {[ord::dbu_to_microns [$die xMax]] - 10.0}]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# Strips -1 to 8 from west to east, each strip's three layers side by side,
# with the clock, reset and beat at the middle of the edge.
proc strip_pins {first last} {
    set names {}
    for {set strip $first} {$strip <= $last} {incr strip} {
        for {set layer 0} {$layer < 3} {incr layer} {
            for {set bit 0} {$bit < 10} {incr bit} {
                lappend names "sec_strip\[[expr {10 * (10 * $layer + $strip + 1) + $bit}]\]"
            }
        }
    }
    return $names
}

set south [concat [strip_pins -1 3] {sec_beat clk rst_n} [strip_pins 4 8]]
place_edge_pins $south south met2 $from $to

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# Configuration on the west half, the segment in the middle and the chi-square
# cut and enables on the east half. Each scan chain's pair of pins sits at the
# middle of the quarter of the width that the chain covers.
set north {}
for {set bit 0} {$bit < 60} {incr bit} {
    lappend north "sec_threshold\[$bit\]"
}
lappend north sec_scan_en sec_test_mode
for {set bit 0} {$bit < 26} {incr bit} {
    lappend north "sec_segment\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend north "sec_chi2_cut\[$bit\]"
}
lappend north sec_enable {sec_index[0]} {sec_index[1]}

set total [expr {[llength $north] + 8}]
for {set chain 0} {$chain < 4} {incr chain} {
    set position [expr {int(round($total * (2 * $chain + 1) / 8.0)) - 1}]
    set north [linsert $north $position "sec_scan_in\[$chain\]" "sec_scan_out\[$chain\]"]
}
place_edge_pins $north north met2 $from $to
