# ==============================================================================
# clock_tree.tcl
# Anode bus made one wire per bit before the tree
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/place_padding.tcl
source $::env(CLCT_TOOL_SETTINGS)

# Placement prices every signal wire as met1, so its repairs cut the 2.4 mm
# anode bus into repeaters, and the repeaters land in the partition channels
# at heights that the bus tracks do not share. Each bit then climbs the 20 um
# channels to reach them, which overflows the channels in global routing. On
# met5 the whole span is about 45 ohm and 0.4 pF, so each bit is joined back
# into one wire from station 1 to station 2 and kept from the repairs of
# this step. The global route hook then drives each wire from a buffer at
# either end.

set block [ord::get_db_block]

# The repeaters between a station 2 flop and its station 1 flop, walked back
# from the D pin: those that serve this bit alone, whether the whole way
# inverts, and the net of the station 1 flop. Repeaters that the scan chain
# shares stay.
proc anode_chain {end_iterm} {
    set cells {}
    set inverting 0
    set shared 0
    set net [$end_iterm getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[string match u_anode_station1/* [$driver getName]]} {
            return [list $cells $inverting $net]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> clock kind]} {
            return {}
        }
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            set shared 1
        }
        if {$kind eq "inv"} {
            set inverting [expr {!$inverting}]
        }
        if {!$shared} {
            lappend cells $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# ------------------------------------------------------------------------------
# Repeaters out
# ------------------------------------------------------------------------------

set joined 0
set removed 0
set station2 {}
foreach inst [$block getInsts] {
    if {[string match u_anode_station2/* [$inst getName]]} {
        lappend station2 $inst
    }
}
foreach inst $station2 {
    set end [$inst findITerm D]
    set chain [anode_chain $end]
    if {![llength $chain] || [lindex $chain 1]} {
        utl::warn FLW 951 "clock_tree: [$inst getName] is not fed from station 1 through repeaters alone, left as it is"
        continue
    }
    lassign $chain cells inverting source
    if {[llength $cells]} {
        $end disconnect
        foreach cell $cells {
            set output [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            incr removed
        }
        $end connect $source
    }
    $source setDoNotTouch 1
    incr joined
}

utl::info FLW 952 "clock_tree: $joined anode bits joined into single wires, $removed repeaters removed"
