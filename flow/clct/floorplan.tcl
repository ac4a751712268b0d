# ==============================================================================
# floorplan.tcl
# Top-level pins by edge and interface
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/pins.tcl
source $::env(CLCT_FLOW_DIR)/clct/geometry.tcl

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# The strips of each sector directly below its partition, in strip order with
# the three layers of a strip side by side.
for {set sector 0} {$sector < 4} {incr sector} {
    set names {}
    for {set strip [expr {8 * $sector}]} {$strip < 8 * $sector + 8} {incr strip} {
        for {set layer 0} {$layer < 3} {incr layer} {
            set first [expr {10 * (32 * $layer + $strip)}]
            set names [concat $names [bus strip_charge $first [expr {$first + 9}]]]
        }
    }
    set x [lindex $sector_xs $sector]
    place_edge_pins $names south met2 [expr {$x + 5.0}] [expr {$x + $sector_width - 5.0}]
}

# Beat, clock and reset in the channel at the middle of the edge
set x [expr {[lindex $sector_xs 1] + $sector_width}]
place_edge_pins {strip_beat clk rst_n} south met2 $x [expr {$x + $sector_channel}]

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# The scan pins of each partition's chains above it, and the APB and test
# controls between them.
for {set sector 0} {$sector < 4} {incr sector} {
    set names [concat [bus scan_in [expr {4 * $sector}] [expr {4 * $sector + 3}]] \
                      [bus scan_out [expr {4 * $sector}] [expr {4 * $sector + 3}]]]
    set centre [expr {[lindex $sector_xs $sector] + $sector_width / 2}]
    place_edge_pins $names north met2 [expr {$centre - 20.0}] [expr {$centre + 20.0}]
}

set apb_inputs  [concat {psel penable pwrite} [bus paddr 0 11] [bus pwdata 0 31]]
set controls    [concat {pclk presetn l1a scan_en test_mode} [bus scan_in 16 20] [bus scan_out 16 20]]
set apb_outputs [concat [bus prdata 0 31] {pready pslverr}]
set sector 0
foreach names [list $apb_inputs $controls $apb_outputs] {
    set from [expr {[lindex $sector_xs $sector] + $sector_width / 2 + 30.0}]
    set to   [expr {[lindex $sector_xs $sector+1] + $sector_width / 2 - 30.0}]
    place_edge_pins $names north met2 $from $to
    incr sector
}

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------

# The anode bus crosses on met5 in the corridor across the partition row.
place_edge_pins [bus anode_in 0 127]  west met5 $corridor_y0 $corridor_y1
place_edge_pins [bus anode_out 0 127] east met5 $corridor_y0 $corridor_y1

# Trigger link and readout stream north of the partitions
set names [concat [bus trig_data 0 25] {trig_beat} [bus rdo_data 0 31] {rdo_valid rdo_ready}]
place_edge_pins $names east met3 [expr {$sector_top + 10.0}] [expr {$die_height - 10.0}]
