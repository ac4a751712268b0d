# ==============================================================================
# place_in_rows.tcl
# Cells set side by side on free row sites
# ==============================================================================

# Sites already taken, by row height: every cell that the placers may not
# move (taps, fixed flops and macros) and every placement blockage, soft ones
# too. Cells that the placers still move are left out, since legalizing
# moves them around what is set here.
proc row_occupancy {} {
    set block [ord::get_db_block]
    set ::row_spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::row_spans [$box yMin] \
            [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && [$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }

    # Rows stand on one pitch from the lowest, so the rows that a box covers
    # are found by arithmetic.
    set ::row_taken [dict create]
    dict for {y spans} $::row_spans {
        dict set ::row_taken $y {}
    }
    set base [tcl::mathfunc::min {*}[dict keys $::row_spans]]
    foreach box $boxes {
        set first [expr {$base + max(0, ([$box yMin] - $base) / $height) * $height}]
        for {set y $first} {$y < [$box yMax]} {incr y $height} {
            if {$y + $height > [$box yMin] && [dict exists $::row_taken $y]} {
                dict lappend ::row_taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Free stretches of one row span, given what is taken in its row
proc free_stretches {x0 x1 taken} {
    set free {}
    set start $x0
    foreach interval [lsort -integer -index 0 $taken] {
        lassign $interval a b
        if {$b <= $start || $a >= $x1} {
            continue
        }
        if {$a > $start} {
            lappend free [list $start $a]
        }
        set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
        lappend free [list $start $x1]
    }
    return $free
}

# Sets each instance on the free sites nearest to (x, y) in microns, with
# the placement status given, one after the other, so that they gather
# round the point; the taps, 14 um apart, leave too little room to set a
# group in one row. A site is kept clear on either side of each cell,
# because a tie cell abutting some cells breaks the npc.2 rule. Returns the
# box that the cells take, in microns.
proc place_in_rows {insts x y status} {
    if {![info exists ::row_spans]} {
        row_occupancy
    }
    set block [ord::get_db_block]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    set nearest {}
    foreach row_y [dict keys $::row_spans] {
        lappend nearest [list [expr {abs($row_y + $height / 2 - $y)}] $row_y]
    }
    set nearest [lsort -integer -index 0 $nearest]

    set xs {}
    set ys {}
    foreach inst $insts {
        set best {}
        foreach entry $nearest {
            lassign $entry rise row_y
            if {[llength $best] && $rise > [lindex $best 0]} {
                break
            }
            foreach span [dict get $::row_spans $row_y] {
                lassign $span x0 x1 site orient
                set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
                foreach stretch [free_stretches $x0 $x1 [dict get $::row_taken $row_y]] {
                    lassign $stretch a b
                    # Site grid of the row
                    set a [expr {$x0 + ($a - $x0 + $site - 1) / $site * $site}]
                    if {$b - $a < $width} {
                        continue
                    }
                    set left [expr {$x0 + ($x - $width / 2 - $x0) / $site * $site}]
                    set left [expr {min(max($left, $a), $a + ($b - $a - $width) / $site * $site)}]
                    set cost [expr {$rise + abs($left + $width / 2 - $x)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row_y $left $width $site $orient]
                    }
                }
            }
        }
        if {![llength $best]} {
            utl::error FLW 941 "place_in_rows: no free row sites for [$inst getName] near\
                ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
        }
        lassign $best cost row_y left width site orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation [expr {$left + $site}] $row_y
        $inst setPlacementStatus $status
        dict lappend ::row_taken $row_y [list $left [expr {$left + $width}]]
        lappend xs $left [expr {$left + $width}]
        lappend ys $row_y [expr {$row_y + $height}]
    }
    return [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
                 [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]]
}
