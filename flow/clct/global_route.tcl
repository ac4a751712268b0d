# ==============================================================================
# global_route.tcl
# Top-level routing capacity, anode drivers and antenna diodes
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/place_padding.tcl
source $::env(CLCT_TOOL_SETTINGS)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------

# The partitions and SRAMs block met1 to met4 over themselves, so every net
# that crosses them rides on met5, and the anode bus needs all 128 tracks of
# its corridor. The lower layers keep less in hand than in the partition,
# because the top's rows are mostly empty.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.00

# Repairs on the global routes keep half of each slew limit and a fifth of
# each load limit in hand. With less, the extracted wires and the diodes of
# the detailed route's antenna repair took 400 pins over the slew limit.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN)  20

# ------------------------------------------------------------------------------
# Anode bus
# ------------------------------------------------------------------------------

# Each bit crosses the corridor on met5 from a buf_16 beside its station 1
# flop, through a buf_16 repeater in the channel between partitions 1 and 2,
# to a buf_16 beside its station 2 flop. The partial sign-off of run 7 drove
# the whole 2.4 mm from one buf_16 and read up to 1.42 ns of slew at ss on
# the wires packed track by track (up to 0.88 pF each, coupling included);
# the repeater halves each buffer's load. Each half, about 1.3 mm of met5 at
# most, reads a side-area ratio near 2,100 on the buf_16's gate, within the
# rule's 3,700 with the driver's diffusion on the same met5, so the halves
# carry no diodes (the whole span on one buffer's gate needed four). The
# wires and their buffers are then kept from the repairs. Bits that still run
# through repeaters of the placement are left to the repairs.
set buffer [$db findMaster sky130_fd_sc_hd__buf_16]
set diode  [$db findMaster sky130_fd_sc_hd__diode_2]


# The repeaters stand in the rows of the channel between partitions 1 and
# 2 that the floorplan kept free, each in the row of its bit's station flops,
# which the floorplan set in line with the bit's pins. Each bit then runs
# straight along one met5 track. Placed at the mean height of their ends,
# half of the repeaters fell within 25 um of the corridor's top edge, and
# detailed placement pushed 114 of them out of the corridor.
set channel_x0 ""
set channel_x1 ""
foreach inst [$block getInsts] {
    switch [$inst getName] {
        u_sector1 { set channel_x0 [[$inst getBBox] xMax] }
        u_sector2 { set channel_x1 [[$inst getBBox] xMin] }
    }
}
if {$channel_x0 eq "" || $channel_x1 eq ""} {
    error "global_route: partitions u_sector1 and u_sector2 not found"
}
# The free stretches that the floorplan kept in the channel's rows, by height
set channel_rows [dict create]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
        dict set channel_rows [$box yMin] [list [$box xMin] [$box xMax]]
        odb::dbBlockage_destroy $blockage
    }
}
if {![dict size $channel_rows]} {
    error "global_route: no free rows kept in the middle channel"
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1} {
        dict set rows [$box yMin] $row
    }
}

set station2 {}
foreach inst [$block getInsts] {
    if {[string match u_anode_station2/* [$inst getName]]} {
        lappend station2 $inst
    }
}

# Taps by row height, and a cell fixed in a row at x, moved past the taps in
# the direction given (1 east, -1 west)
# The hook runs inside a procedure, so what set_in_row reads is global.
set ::row_taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
        set box [$inst getBBox]
        dict lappend ::row_taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc set_in_row {inst x y direction} {
    global row_taps rows_all
    set width [[$inst getMaster] getWidth]
    set taps {}
    if {[dict exists $row_taps $y]} {
        set taps [lsort -integer -index 0 [dict get $row_taps $y]]
    }
    if {$direction < 0} {
        set taps [lreverse $taps]
    }
    foreach tap $taps {
        lassign $tap tap_x0 tap_x1
        if {$x < $tap_x1 && $x + $width > $tap_x0} {
            set x [expr {$direction > 0 ? $tap_x1 : $tap_x0 - $width}]
        }
    }
    $inst setOrient [dict get $rows_all $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set ::rows_all [dict create]
foreach row [$block getRows] {
    dict set ::rows_all [[$row getBBox] yMin] [$row getOrient]
}

# The bits that station 1 feeds directly
set bits {}
foreach flop $station2 {
    set d [$flop findITerm D]
    set feed [$d getNet]
    set source ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source eq "" || ![string match u_anode_station1/* [$source getName]]} {
        continue
    }
    lappend bits [list $flop $source]
}

set wires 0
set used [dict create]
foreach entry $bits {
    lassign $entry flop source
    set d [$flop findITerm D]
    set feed [$d getNet]
    regexp {\[([0-9]+)\\?\]} [$flop getName] -> bit

    $feed setDoNotTouch 0
    set drive   [odb::dbInst_create $block $buffer anode_drive_$bit]
    set repeat  [odb::dbInst_create $block $buffer anode_repeat_$bit]
    set receive [odb::dbInst_create $block $buffer anode_receive_$bit]
    set west    [odb::dbNet_create $block anode_west_$bit]
    set east    [odb::dbNet_create $block anode_east_$bit]
    set tail    [odb::dbNet_create $block anode_tail_$bit]
    $d disconnect
    [$drive findITerm A] connect $feed
    [$drive findITerm X] connect $west
    [$repeat findITerm A] connect $west
    [$repeat findITerm X] connect $east
    [$receive findITerm A] connect $east
    [$receive findITerm X] connect $tail
    $d connect $tail
    # The end buffers are fixed in their flops' row too, right of station 1's
    # flop and left of station 2's, past any tap there.
    set_in_row $drive [[$source getBBox] xMax] [[$source getBBox] yMin] 1
    set_in_row $receive [expr {[[$flop getBBox] xMin] - [$buffer getWidth]}] [[$flop getBBox] yMin] -1
    # The repeater is set on the sites of its row by hand and fixed, since
    # detailed placement moved such cells out of the corridor.
    set y [lindex [$source getLocation] 1]
    if {![dict exists $channel_rows $y] || [dict exists $used $y]} {
        error "global_route: no free channel row at [ord::dbu_to_microns $y] um for anode bit $bit"
    }
    dict set used $y 1
    lassign [dict get $channel_rows $y] x0 x1
    if {$x1 - $x0 < [$buffer getWidth]} {
        error "global_route: the free stretch at [ord::dbu_to_microns $y] um is too short for anode bit $bit"
    }
    $repeat setOrient [[dict get $rows $y] getOrient]
    $repeat setLocation $x0 $y
    $repeat setPlacementStatus FIRM

    foreach object [list $west $east $drive $repeat $receive] {
        $object setDoNotTouch 1
    }
    incr wires
}
utl::info FLW 961 "global_route: $wires anode bits driven across the corridor through a repeater"

# Left to itself the global router sent 11 of these wires round the partition
# row through the north channel on met1 to met3 (3 mm, 2.6 ns of slew), so
# they are held to met5. Held to met4 and met5, they crowded the channels'
# met4 up to 200% and global routing failed.
keep_on_layers [get_nets {anode_west_* anode_east_*}] met5

# ------------------------------------------------------------------------------
# Partition inputs
# ------------------------------------------------------------------------------

# The partition's abstract gives each input the gate area behind it, and
# nothing to drain a long top-level wire. Sign-off found such wires over the
# side-area ratio on met3 at the strip and threshold pins (up to 968 against
# 400), which the router's own check passes. Each driven input gets a diode
# just outside the partition, below a south pin and above a north pin.
#
# In run 7 a threshold bit shared by two partitions ran about 600 um on met3
# and still read a ratio of 3,069 against 2,948 with a diode at each pin, and
# diodes add allowance slowly with their area. A net whose pins span more
# than 300 um therefore reaches each partition pin through a buf_4 of its
# own just outside it, so that the long wire ends on the buffer's larger
# gate and the stub into the partition is drained by the buffer's output.
# Run 11's net into u_sector2/sec_enable spanned 280 um, ran 291 um mostly
# on met3 and read 3,327 against 3,130 with its diode, so the configuration
# inputs, which are static in use, get the buffer from 200 um. A limit of
# 200 um for every input put buffers on the reset into the partitions too,
# and flat timing then missed the reset bound in shift by 0.21 ns.
set ::buffer_span [dict create default 300.0 configuration 200.0]
proc buffer_span {pin} {
    if {[regexp {^sec_(threshold|chi2_cut|enable|index)} $pin]} {
        return [dict get $::buffer_span configuration]
    }
    return [dict get $::buffer_span default]
}
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_4]

proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# The spans are taken before any net is changed.
set spans [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
        dict set spans [$net getName] [pin_span $net]
    }
}

set diodes 0
set buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "clct_sector"} {
        continue
    }
    set outline [$inst getBBox]
    set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match *conb* [[[$other getInst] getMaster] getName]]} {
                set driven 1
            }
        }
        if {!$driven} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] < $middle} {
            set y [expr {[$outline yMin] - [ord::microns_to_dbu 8.0]}]
        } else {
            set y [expr {[$outline yMax] + [ord::microns_to_dbu 6.0]}]
        }
        if {[dict get $spans [$net getName]] > [buffer_span [[$iterm getMTerm] getName]]} {
            set cell [odb::dbInst_create $block $port_buffer partition_buffer_$buffers]
            set stub [odb::dbNet_create $block partition_stub_$buffers]
            $iterm disconnect
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $stub
            $iterm connect $stub
            incr buffers
        } else {
            set cell [odb::dbInst_create $block $diode partition_diode_$diodes]
            [$cell findITerm DIODE] connect $net
            incr diodes
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
utl::info FLW 962 "global_route: $diodes diodes and $buffers buffers at partition inputs"

global_connect
detailed_placement
check_placement -verbose
