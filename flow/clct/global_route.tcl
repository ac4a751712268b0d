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

# Each bit crosses the corridor as one met5 wire from a buf_16 beside its
# station 1 flop to a buf_16 beside its station 2 flop. Its 2.4 mm of met5
# would break the antenna side-area ratio on a flop's D pin (11,900 against
# 3,700), so the wire ends on the larger gate of the buffer, with four
# diodes beside it. The wire, its buffers and diodes are then kept from the
# repairs. Bits that still run through repeaters are left to the repairs.
set buffer [$db findMaster sky130_fd_sc_hd__buf_16]
set diode  [$db findMaster sky130_fd_sc_hd__diode_2]

proc place_beside {inst anchor dx dy} {
    lassign [$anchor getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
    $inst setPlacementStatus PLACED
}

set station2 {}
foreach inst [$block getInsts] {
    if {[string match u_anode_station2/* [$inst getName]]} {
        lappend station2 $inst
    }
}

set wires 0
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
    regexp {\[([0-9]+)\\?\]} [$flop getName] -> bit

    $feed setDoNotTouch 0
    set drive   [odb::dbInst_create $block $buffer anode_drive_$bit]
    set receive [odb::dbInst_create $block $buffer anode_receive_$bit]
    set wire    [odb::dbNet_create $block anode_wire_$bit]
    set tail    [odb::dbNet_create $block anode_tail_$bit]
    $d disconnect
    [$drive findITerm A] connect $feed
    [$drive findITerm X] connect $wire
    [$receive findITerm A] connect $wire
    [$receive findITerm X] connect $tail
    $d connect $tail
    place_beside $drive $source 4.0 0.0
    place_beside $receive $flop 8.0 0.0

    for {set index 0} {$index < 4} {incr index} {
        set cell [odb::dbInst_create $block $diode anode_diode_${bit}_$index]
        [$cell findITerm DIODE] connect $wire
        place_beside $cell $receive [expr {-2.0 * ($index + 1)}] 0.0
        $cell setDoNotTouch 1
    }

    $wire setDoNotTouch 1
    $drive setDoNotTouch 1
    $receive setDoNotTouch 1
    incr wires
}
utl::info FLW 961 "global_route: $wires anode bits driven across the corridor by buffers"

# Left to itself the global router sent 11 of these wires round the partition
# row through the north channel on met1 to met3 (3 mm, 2.6 ns of slew), so
# they are held to met5.
keep_on_layers [get_nets anode_wire_*] met5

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
        if {[dict get $spans [$net getName]] > 300.0} {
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
