# ==============================================================================
# tapcell.tcl
# Taps, with rows cut clear of the macros; the anode station flops and the
# anode repeater rows
# ==============================================================================

# Rows stop short of every macro by the halo, which keeps the cells off the
# macros' pins without closing the 20 um partition channels.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y

source $::env(CLCT_FLOW_DIR)/clct/geometry.tcl

# ------------------------------------------------------------------------------
# Anode bits in line
# ------------------------------------------------------------------------------

# Station 1 stands in the west margin and station 2 in the east margin,
# level with the anode corridor, so that the bus crosses the partition row
# between them and each port path stays short. Both station flops of a bit
# stand in the same row, 140 um inside the die edge, and stay there, so that the bit's wire, the buffers that the global route hook
# puts beside them and its repeater in the middle channel all share one
# track. Left to the placer, the flops gathered
# at the corridor's ends, the wires had to cross one another on met5 to
# reach repeaters spread over the corridor, and detailed routing left 7,531
# shorts and spacing faults on them. The flops are fixed rather than held in
# regions: with every member of a region fixed, the global placer stops.
# They are set after the taps, since the row cutting around the macros
# leaves the rows whole where fixed cells stand, and each is moved east
# along its row past any tap that it would cover.
proc anode_row {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] <= $y && [$box yMax] > $y} {
            return $row
        }
    }
    utl::error FLW 924 "tapcell: no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

# Taps by row height
set row_taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        set box [$inst getBBox]
        dict lappend row_taps [$box yMin] [list [$box yMin] [$box xMin] [$box xMax]]
    }
}

# Bit b stands in the corridor's row 2b, so that the via stacks of
# neighbouring bits, which stand at the same height in every row of one
# orientation, are 5.44 um apart; at one row (2.72 um) they broke the 3.2 um
# that two met5 wires need.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set first_y [expr {$core_y + ([ord::microns_to_dbu $corridor_y0] - $core_y + $row_height - 1) / $row_height * $row_height}]
if {$first_y + 256 * $row_height > [ord::microns_to_dbu $corridor_y1]} {
    utl::error FLW 928 "tapcell: the corridor holds fewer than 256 rows"
}

set inline 0
foreach {station port x} [list u_anode_station1 anode_in 140.0 \
                               u_anode_station2 anode_out [expr {$die_width - 140.0}]] {
    set x [ord::microns_to_dbu $x]
    foreach inst [$block getInsts] {
        if {![string match "$station/*" [$inst getName]]
            || ![regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
            continue
        }
        set row [anode_row $block $x [expr {$first_y + (2 * $bit) * $row_height + $row_height / 2}]]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set width [[$inst getMaster] getWidth]
        set left [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set taps_here {}
        if {[dict exists $row_taps [$box yMin]]} {
            set taps_here [dict get $row_taps [$box yMin]]
        }
        foreach tap [lsort -integer -index 1 $taps_here] {
            lassign $tap y tap_x0 tap_x1
            if {$left < $tap_x1 && $left + $width > $tap_x0} {
                set left $tap_x1
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        incr inline
    }
}
if {$inline != 256} {
    utl::error FLW 925 "tapcell: $inline anode station flops set in line, 256 expected"
}
utl::info FLW 926 "tapcell: $inline anode station flops set in line, one bit to every other row"

# ------------------------------------------------------------------------------
# Anode repeater rows
# ------------------------------------------------------------------------------

# In each row of the channel between partitions 1 and 2 that lies level with
# the anode corridor, the widest stretch between taps stays free of cells
# until global routing, whose hook puts the bus's repeaters there and takes
# these blockages away. Without them the repairs had filled the channel, and
# 54 of the 128 repeaters were legalized outside it, up to 400 um away.
set channel_x0 [ord::microns_to_dbu [expr {$sector_x0 + $sector_pitch + $sector_width}]]
set channel_x1 [ord::microns_to_dbu [expr {$sector_x0 + 2 * $sector_pitch}]]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        set box [$inst getBBox]
        if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
            lappend taps [list [$box yMin] [$box xMin] [$box xMax]]
        }
    }
}
set reserved 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $channel_x0 || [$box xMax] > $channel_x1
        || [$box yMin] < [ord::microns_to_dbu $corridor_y0]
        || [$box yMax] > [ord::microns_to_dbu $corridor_y1]} {
        continue
    }
    set edges [list [$box xMin]]
    foreach tap [lsort -integer -index 1 $taps] {
        if {[lindex $tap 0] == [$box yMin]} {
            lappend edges [lindex $tap 1] [lindex $tap 2]
        }
    }
    lappend edges [$box xMax]
    set best {0 0}
    foreach {x0 x1} $edges {
        if {$x1 - $x0 > [lindex $best 1] - [lindex $best 0]} {
            set best [list $x0 $x1]
        }
    }
    odb::dbBlockage_create $block [lindex $best 0] [$box yMin] [lindex $best 1] [$box yMax]
    incr reserved
}
utl::info FLW 927 "tapcell: $reserved rows of the middle channel kept free for the anode repeaters"
