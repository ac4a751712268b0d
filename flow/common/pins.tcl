# ==============================================================================
# pins.tcl
# Evenly spaced pins along one stretch of a die edge
# ==============================================================================

# Places the ports named in order between two coordinates along an edge:
# left to right on the south and north edges, bottom to top on the west and
# east edges. Each pin goes to the track of the layer nearest its share of
# the stretch.
proc place_edge_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set x_min [ord::dbu_to_microns [$die xMin]]
    set y_min [ord::dbu_to_microns [$die yMin]]
    set x_max [ord::dbu_to_microns [$die xMax]]
    set y_max [ord::dbu_to_microns [$die yMax]]

    # Tracks of the layer across the edge
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {south north}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set origin [ord::dbu_to_microns [lindex $tracks 0]]
    set pitch  [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

    set step [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            south { set location [list $along $y_min] }
            north { set location [list $along $y_max] }
            west  { set location [list $x_min $along] }
            east  { set location [list $x_max $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
