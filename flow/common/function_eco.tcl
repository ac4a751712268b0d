# ==============================================================================
# function_eco.tcl : functional ECO on the routed top
# ==============================================================================

# The patch (CLCT_ECO_PATCH) lists the fan-in cones of the changed registers
# as the new netlist has them, down to the nets whose function the database
# already carries, the new registers, and the existing registers whose data
# pin moves to a new cone. Cells of the patch get new names, so
# that no name of the routed database is taken again. Every cell of the
# database that stays keeps its place; the cells of the old cones that drive
# nothing afterwards are removed.

set corners [list slow $::env(CLCT_SLOW_LIBS) fast $::env(CLCT_FAST_LIBS)]
set rules   [dict create slow max fast min]

read_db $::env(CLCT_ODB)
define_corners slow fast
foreach {corner libs} $corners {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $::env(CLCT_DONT_USE)

if {$::env(CLCT_TOOL_SETTINGS) ne ""} {
    source $::env(CLCT_TOOL_SETTINGS)
}
if {$::env(CLCT_ECO_LAYER_NETS) ne ""} {
    set held [get_nets $::env(CLCT_ECO_LAYER_NETS)]
    if {![llength $held]} {
        utl::error FLW 950 "function_eco: no net matches $::env(CLCT_ECO_LAYER_NETS)"
    }
    keep_on_layers $held $::env(CLCT_ECO_LAYERS)
}

set ::env(CLCT_SDC_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
set_propagated_clock [all_clocks]

source $::env(CLCT_ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]
set dir   $::env(CLCT_ECO_DIR)

proc eco_log {id text} {
    utl::info FLW $id "function_eco: $text"
}

# ------------------------------------------------------------------------------
# Parasitics and timing of the start
# ------------------------------------------------------------------------------

proc extract_corners {} {
    foreach corner {slow fast} {
        set extreme [dict get $::rules $corner]
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
        write_spef $::dir/$extreme.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::dir/[dict get $::rules $corner].spef
    }
}

proc report_eco {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    utl::info FLW 951 [format "function_eco: %s, setup WNS %.3f ns, hold WNS %.3f ns" $label $setup $hold]
}

proc report_endpoints {label pins} {
    set stream [open $::dir/$label.rpt w]
    foreach pin $pins {
        puts $stream [format "%-60s %8.3f %8.3f" $pin \
            [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
    }
    close $stream
}

extract_corners
report_eco "start"

set changed_pins {}
foreach entry $eco_changed {
    lappend changed_pins "[lindex $entry 0]/D"
}
report_endpoints "endpoints_before" $changed_pins
report_checks -path_delay max -through [get_pins $changed_pins] -group_path_count 3 \
    -format full_clock_expanded > $dir/paths_before_setup.rpt
report_checks -path_delay min -through [get_pins $changed_pins] -group_path_count 3 \
    -format full_clock_expanded > $dir/paths_before_hold.rpt

# ------------------------------------------------------------------------------
# State of the start
# ------------------------------------------------------------------------------

set terms [dict create]
foreach net [$block getNets] {
    dict set terms [$net getName] [llength [$net getITerms]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

# The router moves the wires of nets near the ones it routes, whatever their
# wire type or dont_touch. The nets of CLCT_ECO_HOLD_NETS (the anode
# halves) are therefore made special nets for each routing round: their wires become special wires, which the router takes as fixed
# shapes, and the wires themselves are detached and put back afterwards. The
# clock leaf nets that may take a new register stay free.
set held [dict create]
set touched [dict create]
set hold_free [dict create]
foreach pattern $::env(CLCT_ECO_CLOCK_PEERS) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set hold_free [[[$inst findITerm CLK] getNet] getName] 1
        }
    }
}

proc hold_nets {} {
    set shape [odb::dbShape]
    set count 0
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $::hold_free $name] || [dict exists $::touched $name]} {
            continue
        }
        set match 0
        foreach pattern $::env(CLCT_ECO_HOLD_NETS) {
            if {[string match $pattern $name]} {
                set match 1
                break
            }
        }
        set wire [$net getWire]
        if {!$match || $wire eq "NULL"} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        dict set ::held $name $wire
        incr count
    }
    eco_log 980 "$count nets held as special wires"
}

proc release_nets {} {
    dict for {name wire} $::held {
        set net [$::block findNet $name]
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }
    set ::held [dict create]
}

# The fill cells are taken out for the legalizer and put back afterwards
# under their own names where no new cell stands, so that the fill of the
# unchanged rows stays as it was.
set fill_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] \
                                 [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
}
remove_fillers

# The new routes are judged against the capacities of the level's own
# global route.
foreach {layer adjustment} $::env(CLCT_ECO_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
hold_nets
global_route -start_incremental

# ------------------------------------------------------------------------------
# Old cones
# ------------------------------------------------------------------------------

proc is_register {master} {
    return [regexp {^sky130_fd_sc_hd__(s?e?df|dl|sdl)} [$master getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![is_register $master]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Every combinational cell behind the data pins of the changed registers
set old_cone [dict create]
set queue {}
foreach entry $eco_changed {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
        utl::error FLW 952 "function_eco: no register [lindex $entry 0] in the database"
    }
    lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {![is_logic $inst] || [dict exists $old_cone [$inst getName]]} {
        continue
    }
    dict set old_cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
eco_log 953 "[dict size $old_cone] cells in the old cones"

# A signal that the new cones take from a register, a macro pin or a port is
# taken from the copy of it that fed most cells of the old cones, behind
# buffers or inverters, so that the new cells sit where the old ones did and
# the long wires of the source stay as they are. Where the old cones took an
# inverted copy, a new inverter restores the polarity. The buffers and
# inverters of the old cones are walked through too, and of two copies with
# as many loads the one further along is taken: in run 22 the walk stopped
# at a partition output's repeater that the old cones shared with other
# logic, so that 86 partition outputs gained a new load up to 190 um away,
# whose slew the repair mended with 86 buffers.
proc old_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::old_cone [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

proc source_net {net} {
    set best $net
    set best_count [old_loads $net]
    set odd ""
    set odd_count 0
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current parity
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} $master]} {
                set next_parity $parity
                set output [$inst findITerm X]
            } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv)_} $master]} {
                set next_parity [expr {1 - $parity}]
                set output [$inst findITerm Y]
            } else {
                continue
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set next [$output getNet]
            if {[dict exists $seen [$next getName]]} {
                continue
            }
            dict set seen [$next getName] 1
            set count [old_loads $next]
            if {!$next_parity && $count > 0 && $count >= $best_count} {
                set best $next
                set best_count $count
            } elseif {$next_parity && $count > $odd_count} {
                set odd $next
                set odd_count $count
            }
            lappend queue [list $next $next_parity]
        }
    }
    if {$odd_count > $best_count} {
        return [list $odd 1]
    }
    return [list $best 0]
}

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

# Every net that gains or loses a pin is marked, and only those lose their
# wires.
set touched [dict create]
proc join_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            utl::error FLW 954 "function_eco: net $name exists"
        }
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

# A reference 'pin' takes an output of a cell of the database, 'pinv' its
# complement: an inverted copy where the walk of source_net finds one, else
# a new inverter.
set sources [dict create]
proc resolve {reference} {
    lassign $reference kind first second
    switch $kind {
        new {
            return [new_net $first]
        }
        pin -
        pinv {
            set key "$first/$second/$kind"
            if {![dict exists $::sources $key]} {
                set inst [$::block findInst $first]
                if {$inst eq "NULL"} {
                    if {[dict exists $::new_registers $first]} {
                        return [[[dict get $::new_registers $first] findITerm $second] getNet]
                    }
                    utl::error FLW 955 "function_eco: no instance $first in the database"
                }
                set iterm [$inst findITerm $second]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    utl::error FLW 956 "function_eco: pin $first/$second is not connected"
                }
                lassign [source_net [$iterm getNet]] net invert
                if {$kind eq "pinv"} {
                    set invert [expr {!$invert}]
                }
                if {$invert} {
                    set inverter [odb::dbInst_create $::block [find_master $::env(CLCT_ECO_INVERTER)] \
                                      "eco_source_[dict size $::sources]"]
                    lappend ::added $inverter
                    join_pin [$inverter findITerm A] $net
                    set net [new_net "eco_source_net_[dict size $::sources]"]
                    join_pin [$inverter findITerm Y] $net
                }
                dict set ::sources $key $net
            }
            return [dict get $::sources $key]
        }
        port {
            set bterm [$::block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                utl::error FLW 957 "function_eco: no port $first"
            }
            return [$bterm getNet]
        }
    }
    utl::error FLW 958 "function_eco: unknown reference $reference"
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 959 "function_eco: no master $name"
    }
    return $master
}

# New registers are scan flops from the start, since the scan swap of the
# floorplan stage does not run again. Their clock, reset, scan input and
# scan enable are joined once they are placed.
set new_registers [dict create]
set added {}
foreach entry $eco_registers {
    lassign $entry name master pins
    regexp {^sky130_fd_sc_hd__(\w+)$} $master -> base
    set inst [odb::dbInst_create $block [find_master "sky130_fd_sc_hd__s$base"] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "function_eco: register $name exists"
    }
    dict set new_registers $name $inst
    lappend added $inst
    foreach {pin reference} $pins {
        if {$reference ne ""} {
            join_pin [$inst findITerm $pin] [resolve $reference]
        }
    }
}

foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [find_master $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 961 "function_eco: cell $name exists"
    }
    lappend added $inst
    foreach {pin reference} $pins {
        join_pin [$inst findITerm $pin] [resolve $reference]
    }
}

foreach entry $eco_changed {
    lassign $entry name pin reference
    join_pin [[$block findInst $name] findITerm $pin] [resolve $reference]
}
eco_log 962 "[llength $added] cells and [dict size $new_nets] nets added, [llength $eco_changed] registers moved to new cones"

# ------------------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------------------

proc has_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

set removed {}
set emptied [dict create]
set changes 1
while {$changes} {
    set changes 0
    foreach name [dict keys $old_cone] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [has_loads $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set emptied [$net getName] 1
                dict set touched [$net getName] 1
                $iterm disconnect
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        set changes 1
    }
}
set destroyed 0
foreach name [dict keys $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr destroyed
    }
}
eco_log 963 "[llength $removed] cells of the old cones removed, $destroyed nets left empty and removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell is placed at the weighted mean of the pins that it connects
# to, each pin of a net weighing 1 / (pins - 1) as in a clique model, so that
# the window register's wide fan-out does not pull the sorter's compare
# cells away from the sorter. Pins of new cells take the current place of
# their cell; the mean is taken twenty times over.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_added [dict create]
foreach inst $added {
    dict set is_added [$inst getName] 1
}
set fixed_points [dict create]
set neighbours [dict create]
foreach inst $added {
    set points {}
    set peers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] < 2} {
            continue
        }
        set weight [expr {1.0 / ([llength $others] - 1)}]
        foreach other $others {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $is_added [$peer getName]]} {
                lappend peers [list [$peer getName] $weight]
            } elseif {[$peer isPlaced]} {
                lappend points [concat [pin_center $other] $weight]
            }
        }
    }
    dict set fixed_points [$inst getName] $points
    dict set neighbours [$inst getName] $peers
}

proc weighted_mean {points} {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach point $points {
        lassign $point px py weight
        set x [expr {$x + $weight * $px}]
        set y [expr {$y + $weight * $py}]
        set total [expr {$total + $weight}]
    }
    return [list [expr {$x / $total}] [expr {$y / $total}]]
}

set location [dict create]
foreach inst $added {
    set points [dict get $fixed_points [$inst getName]]
    if {[llength $points]} {
        dict set location [$inst getName] [weighted_mean $points]
    }
}
for {set round 0} {$round < 50 && [dict size $location] < [llength $added]} {incr round} {
    foreach inst $added {
        set name [$inst getName]
        if {[dict exists $location $name]} {
            continue
        }
        set points {}
        foreach peer [dict get $neighbours $name] {
            lassign $peer other weight
            if {[dict exists $location $other]} {
                lappend points [concat [dict get $location $other] $weight]
            }
        }
        if {[llength $points]} {
            dict set location $name [weighted_mean $points]
        }
    }
}
if {[dict size $location] < [llength $added]} {
    utl::error FLW 975 "function_eco: [expr {[llength $added] - [dict size $location]}] new cells reach no placed cell"
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set name [$inst getName]
        set points [dict get $fixed_points $name]
        foreach peer [dict get $neighbours $name] {
            lassign $peer other weight
            lappend points [concat [dict get $location $other] $weight]
        }
        dict set location $name [weighted_mean $points]
    }
}
foreach inst $added {
    lassign [dict get $location [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# From there the placer spreads the new cells over the free sites around
# them, to the density of the band they land in, with every other cell
# locked; the legalizer then puts them on sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -incremental -density $::env(CLCT_ECO_DENSITY) {*}$::env(CLCT_ECO_PLACE_ARGS)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock, reset and scan of the new registers
# ------------------------------------------------------------------------------

# Each new register takes a clock leaf net, one new register a leaf, among
# the leaves of the registers whose clock is not gated by a clock gate, of
# the blocks named in CLCT_ECO_CLOCK_PEERS, and the reset net of that
# leaf's register. The leaf chosen is the free one with a register nearest
# to the new one, and the new register then moves next to that register,
# so that the leaf gains a short branch only. Two new registers on a leaf
# raised its slew to 157 ps at tt_025C_1v80 (limit 150) in run 18's first
# patch; in run 20 leaves chosen by the distance to their buffer, up to
# 95 um from their registers and rerouted whole, came to 215 ps. The new
# registers are stitched, nearest first, into the chain link whose scan
# input lies nearest to them.
# A clock net is gated when a clock gate lies behind it, through the tree's
# buffers and inverters.
proc gated_clock {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {clkp_} $master]} {
            return 1
        }
        if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} $master]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set clock_peers {}
foreach pattern $::env(CLCT_ECO_CLOCK_PEERS) {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"
            || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        if {![gated_clock [[$inst findITerm CLK] getNet]]} {
            lappend clock_peers $inst
        }
    }
}
if {![llength $clock_peers]} {
    utl::error FLW 964 "function_eco: no clock peer matches $::env(CLCT_ECO_CLOCK_PEERS)"
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc distance {first second} {
    lassign [cell_center $first] x1 y1
    lassign [cell_center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set leaf_use [dict create]
set leaf_peer [dict create]
foreach peer $clock_peers {
    set leaf [[$peer findITerm CLK] getNet]
    set driver [driver_of $leaf]
    if {$driver ne "" && ![dict exists $leaf_peer [$leaf getName]]} {
        dict set leaf_peer [$leaf getName] [list $peer [$driver getInst]]
    }
}
# The registers of each free leaf, and the length of its wire in the start
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set length 0
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set dx [$shape getDX]
            set dy [$shape getDY]
            incr length [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return [expr {$length / 1000.0}]
}
set leaf_sinks [dict create]
set leaf_length [dict create]
foreach leaf_name [dict keys $leaf_peer] {
    set net [$block findNet $leaf_name]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"
            && [regexp {^sky130_fd_sc_hd__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [$iterm getInst]
        }
    }
    dict set leaf_sinks $leaf_name $sinks
    dict set leaf_length $leaf_name [wire_length $net]
}
set clock_leaves [dict create]
foreach name [dict keys $new_registers] {
    set inst [dict get $new_registers $name]
    set best ""
    set best_sink ""
    set best_distance 0
    dict for {leaf_name entry} $leaf_peer {
        if {[dict exists $leaf_use $leaf_name]} {
            continue
        }
        foreach sink [dict get $leaf_sinks $leaf_name] {
            set gap [distance $inst $sink]
            if {$best eq "" || $gap < $best_distance} {
                set best [lindex $entry 0]
                set best_sink $sink
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 982 "function_eco: no free clock leaf for $name"
    }
    set leaf [[$best findITerm CLK] getNet]
    dict incr leaf_use [$leaf getName]
    join_pin [$inst findITerm CLK] $leaf
    set reset [[$best findITerm RESET_B] getNet]
    foreach pin {RESET_B SET_B} {
        if {[$inst findITerm $pin] ne "NULL"} {
            join_pin [$inst findITerm $pin] $reset
        }
    }
    join_pin [$inst findITerm SCE] [[$best findITerm SCE] getNet]
    # Next to the leaf's nearest register, in its row; the legalizer below
    # takes it to the nearest free sites.
    set sink_box [$best_sink getBBox]
    $inst setOrient [$best_sink getOrient]
    $inst setLocation [$sink_box xMax] [$sink_box yMin]
    dict set clock_leaves [$leaf getName] [list $inst $best_sink]
    eco_log 965 [format "%s clocked from %s beside %s, %.1f um from it where placed" \
        $name [$leaf getName] [$best_sink getName] [expr {$best_distance / 1000.0}]]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_registers [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The leaves keep their wires, and the router adds the branch to the new
# register (global_route -end_incremental: the detailed route goes on from
# what is left of a net's wires). Each leaf is held within its length in
# the start plus twice the branch and CLCT_ECO_LEAF_ALLOWANCE um.
set leaf_limits [dict create]
dict for {leaf_name pair} $clock_leaves {
    lassign $pair inst sink
    set branch [expr {[distance $inst $sink] / 1000.0}]
    set limit [expr {[dict get $leaf_length $leaf_name] + 2.0 * $branch + $::env(CLCT_ECO_LEAF_ALLOWANCE)}]
    dict set leaf_limits $leaf_name $limit
    eco_log 983 [format "%s: %.1f um of wire in the start, branch %.1f um, held within %.1f um" \
        $leaf_name [dict get $leaf_length $leaf_name] $branch $limit]
}
keep_within_length $leaf_limits

# The chain link: a scan flop of the new registers' clock domain
# (CLCT_ECO_LINK_CELLS) whose scan input comes from another register's
# output, nearest to the new registers' center
set center_x 0
set center_y 0
foreach inst [dict values $new_registers] {
    lassign [cell_center $inst] x y
    set center_x [expr {$center_x + $x}]
    set center_y [expr {$center_y + $y}]
}
set count [dict size $new_registers]
set center_x [expr {$center_x / $count}]
set center_y [expr {$center_y / $count}]
set link ""
set link_distance 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [dict exists $new_registers [$inst getName]] || [$scan_in getNet] eq "NULL"
        || ![matches_any $::env(CLCT_ECO_LINK_CELLS) [$inst getName]]} {
        continue
    }
    set driver [driver_of [$scan_in getNet]]
    if {$driver eq "" || ![is_register [[$driver getInst] getMaster]]} {
        continue
    }
    lassign [cell_center $inst] x y
    set gap [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$link eq "" || $gap < $link_distance} {
        set link $inst
        set link_distance $gap
    }
}
if {$link eq ""} {
    utl::error FLW 966 "function_eco: no chain link found"
}
set chain_net [[$link findITerm SCD] getNet]
set previous [[driver_of $chain_net] getInst]
set remaining [dict values $new_registers]
set order {}
while {[llength $remaining]} {
    set nearest [lindex [lsort -command [list apply {{inst first second} {
            expr {[distance $inst $first] - [distance $inst $second]}}} $previous] $remaining] 0]
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    set previous $nearest
}
set feed $chain_net
foreach inst $order {
    join_pin [$inst findITerm SCD] $feed
    set feed [[$inst findITerm Q] getNet]
}
join_pin [$link findITerm SCD] $feed
set names {}
foreach inst $order {
    lappend names [$inst getName]
}
set stream [open $dir/scan_insert.txt w]
puts $stream "after [[[driver_of $chain_net] getInst] getName]"
foreach name $names {
    puts $stream "new $name"
}
puts $stream "before [$link getName]"
close $stream
eco_log 967 "[llength $order] new registers stitched ahead of [$link getName]"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

proc reroute_changed {} {
    set changed {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {[dict exists $::touched $name] || ![dict exists $::terms $name]
            || [dict get $::terms $name] != [llength [$net getITerms]]} {
            if {[$net getWire] ne "NULL" && ![dict exists $::clock_leaves $name]} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend changed $net
        }
    }
    return $changed
}

# A rerouted net of two or three pins whose bounding box is over
# CLCT_ECO_LONG_NET um is held within 1.25 times the box plus 20 um (for
# such nets the shortest tree is the box's half perimeter). In run 20 the
# router led a 181 um net of a repair buffer round the crowded band in
# 362 um, whose load then broke the slew and capacitance limits that the
# repair had met on the estimate. Held also to met2 to met5, 28 loads broke
# the slew limit after the first repair round (trial 21f).
proc hold_long_nets {nets} {
    set limits [dict create]
    foreach net $nets {
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[llength $pins] < 2 || [llength $pins] > 3 || [dict exists $::clock_leaves [$net getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin $pins {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set box_length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$box_length > $::env(CLCT_ECO_LONG_NET)} {
            dict set limits [$net getName] [expr {1.25 * $box_length + 20.0}]
        }
    }
    keep_within_length $limits
    set ::long_nets [concat $::long_nets [dict keys $limits]]
    eco_log 984 "[dict size $limits] long nets of two or three pins held within their length"
}

# The holds are dropped before each timing repair, which leaves a held net
# unbuffered: in a trial that held them through the repair, 72 pins broke
# the slew limit behind partition outputs that had gained a far load.
set long_nets {}
proc free_long_nets {} {
    free_length $::long_nets
    set ::long_nets {}
}
foreach name [dict keys $held] {
    if {[dict exists $touched $name]} {
        utl::error FLW 981 "function_eco: held net $name gained or lost a pin"
    }
}
set rerouted [reroute_changed]
eco_log 968 "[llength $rerouted] nets rerouted, [dict size $clock_leaves] clock leaves of them on their wires"
hold_long_nets $rerouted

# Detailed routing starts only when no more gcell edges than
# CLCT_ECO_GATE_OVERFLOW are left over capacity.
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
set overflow 0
if {[file exists $dir/congestion.rpt]} {
    set stream [open $dir/congestion.rpt]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr overflow
        }
    }
    close $stream
}
eco_log 976 "$overflow gcell edges over capacity after the incremental global route"
if {$overflow > $::env(CLCT_ECO_GATE_OVERFLOW)} {
    write_db $dir/global_route.odb
    utl::error FLW 977 "function_eco: $overflow gcell edges over capacity; no detailed routing"
}

proc route_faults {report} {
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $stream
    return $count
}

# The router also moves the wires of nets beside the ones that it routes:
# in run 22 the sign-off counted 2,995 nets rerouted where the ECO had
# destroyed the wires of 2,407. For each call of the detailed router, every
# other routed net is therefore held as special wires too, but for the nets
# of the ECO's own cells (new, repair and diode cells), and those with a
# wire or via on li1 or met1 within CLCT_ECO_PIN_ROOM um of such a cell,
# which the router may need to move to reach its pins. A call that
# leaves faults frees, for the next call, the nets that the faults name and
# those with such shapes within CLCT_ECO_FAULT_ROOM um of a fault.
proc wire_shapes {wire} {
    set shape [odb::dbShape]
    set shapes {}
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
                set bottom [[$via getBottomLayer] getName]
            } else {
                set bottom [[$via getBottomLayer] getName]
            }
            lappend shapes [list via $via $bottom {*}[$shape getViaXY] \
                                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            set layer [$shape getTechLayer]
            lappend shapes [list wire $layer [$layer getName] 0 0 \
                                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set zone_bin 5000
proc add_zone {zones x1 y1 x2 y2} {
    upvar $zones bins
    for {set bx [expr {$x1 / $::zone_bin}]} {$bx <= $x2 / $::zone_bin} {incr bx} {
        for {set by [expr {$y1 / $::zone_bin}]} {$by <= $y2 / $::zone_bin} {incr by} {
            dict lappend bins "$bx,$by" [list $x1 $y1 $x2 $y2]
        }
    }
}
proc in_zone {zones x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $::zone_bin}]} {$bx <= $x2 / $::zone_bin} {incr bx} {
        for {set by [expr {$y1 / $::zone_bin}]} {$by <= $y2 / $::zone_bin} {incr by} {
            if {![dict exists $zones "$bx,$by"]} {
                continue
            }
            foreach box [dict get $zones "$bx,$by"] {
                lassign $box zx1 zy1 zx2 zy2
                if {$x1 <= $zx2 && $x2 >= $zx1 && $y1 <= $zy2 && $y2 >= $zy1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set held_neighbours [dict create]
proc hold_neighbours {fault_zones fault_nets} {
    set room [expr {int(1000 * $::env(CLCT_ECO_PIN_ROOM))}]
    set zones $fault_zones
    set own_nets [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        add_zone zones [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
                       [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set own_nets [[$iterm getNet] getName] 1
            }
        }
    }
    set count 0
    set near 0
    foreach net [$::block getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF}
            || [dict exists $own_nets $name] || [dict exists $fault_nets $name]
            || [dict exists $::clock_leaves $name]} {
            continue
        }
        set shapes [wire_shapes $wire]
        set free 0
        foreach item $shapes {
            lassign $item kind object layer vx vy x1 y1 x2 y2
            if {$layer in {li1 met1} && [in_zone $zones $x1 $y1 $x2 $y2]} {
                set free 1
                break
            }
        }
        if {$free} {
            incr near
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        foreach item $shapes {
            lassign $item kind object layer vx vy x1 y1 x2 y2
            if {$kind eq "via"} {
                odb::dbSBox_create $special $object $vx $vy NONE
            } else {
                odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
            }
        }
        $wire detach
        $net setSpecial
        dict set ::held_neighbours $name $wire
        incr count
    }
    eco_log 989 "$count nets held as special wires for the detailed router, $near beside the ECO's cells or faults left free"
}
proc release_neighbours {} {
    dict for {name wire} $::held_neighbours {
        set net [$::block findNet $name]
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }
    set ::held_neighbours [dict create]
}
# The faults of a report: the nets that it names, and its boxes widened by
# CLCT_ECO_FAULT_ROOM um
proc fault_places {report zones_name nets_name} {
    upvar $zones_name zones $nets_name nets
    set room [expr {int(1000 * $::env(CLCT_ECO_FAULT_ROOM))}]
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                regsub {^net:} $source {} source
                dict set nets $source 1
            }
        } elseif {[regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                       $line -> x1 y1 x2 y2]} {
            add_zone zones [expr {int(1000 * $x1) - $room}] [expr {int(1000 * $y1) - $room}] \
                           [expr {int(1000 * $x2) + $room}] [expr {int(1000 * $y2) + $room}]
        }
    }
    close $stream
}
proc route_until_clean {} {
    set report $::dir/route_drc.rpt
    set zones [dict create]
    set nets [dict create]
    for {set call 1} {$call <= 3} {incr call} {
        file delete -force $report
        hold_neighbours $zones $nets
        detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 -output_drc $report
        release_neighbours
        if {![file exists $report]} {
            utl::error FLW 969 "function_eco: detailed routing wrote no report $report"
        }
        set faults [route_faults $report]
        eco_log 970 "detailed routing call $call left $faults faults"
        if {$faults == 0} {
            return
        }
        file copy -force $report $::dir/route_drc_call$call.rpt
        fault_places $report zones nets
    }
    utl::error FLW 971 "function_eco: $faults routing faults left after three calls"
}
route_until_clean

set rounds 0
while {$rounds < 3} {
    repair_antennas -ratio_margin 30
    route_until_clean
    incr rounds
    if {![check_antennas]} {
        break
    }
}
if {[check_antennas -report_file $dir/antennas.rpt]} {
    utl::error FLW 972 "function_eco: antenna faults left after $rounds rounds of repair"
}

# ------------------------------------------------------------------------------
# Timing repair of the new logic
# ------------------------------------------------------------------------------

# Timed on the extraction of the routed patch. Only the new cells may be
# sized or removed, and only nets that reach a new cell may be buffered;
# every other cell and net is held with dont_touch for the round. The repair
# aims CLCT_ECO_SETUP_MARGIN above zero, since it times the nets that it
# changes on estimated wires. The first round always runs, for slew and
# load; a second follows if the routed result still misses.
release_nets
extract_corners
report_eco "routed"
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
# The partition's output budget. The flat timing of both levels holds the
# top's share of a partition output path to the budget B of the partition's
# sign-off configuration, counted from the mean clock arrival M of that
# copy's registers (CLCT_ECO_SECTOR_MEANS, at the slow corner), which the
# top's own timing does not see. For the setup repair alone, each such pin
# is therefore the start of a path with a greatest delay of
# B - M + U + setup margin - CLCT_ECO_BUDGET_MARGIN (U the setup
# uncertainty): slack there equals the budget's slack less the clock
# reconvergence pessimism, plus the setup margin less the budget margin.
# The paths are put back as they were before the hold repair, extraction
# and every report; the sign-off constraints have no such line. In run 20
# the repair without it left two pins of u_sector2 0.043 ns short.
set budget_pins [dict create]
foreach {instance mean} $::env(CLCT_ECO_SECTOR_MEANS) {
    foreach {pattern budget} $::env(CLCT_ECO_OUTPUT_BUDGETS) {
        foreach pin [get_pins $instance/$pattern] {
            dict set budget_pins $pin [expr {$budget - $mean + $::env(CLCT_ECO_SETUP_UNCERTAINTY)
                                             + $::env(CLCT_ECO_SETUP_MARGIN) - $::env(CLCT_ECO_BUDGET_MARGIN)}]
        }
    }
}
if {![dict size $budget_pins]} {
    utl::error FLW 986 "function_eco: no partition output matches $::env(CLCT_ECO_OUTPUT_BUDGETS)"
}
proc budget_paths {{margin ""}} {
    if {$margin eq ""} {
        set margin $::env(CLCT_ECO_SETUP_MARGIN)
    }
    dict for {pin limit} $::budget_pins {
        set_max_delay [expr {$limit - $::env(CLCT_ECO_SETUP_MARGIN) + $margin}] -from $pin
    }
}
# The worst slack of the budget paths without the setup margin: below 0, a
# pin keeps less than the budget margin and the clock reconvergence
# pessimism of its budget.
proc budget_slack {} {
    budget_paths 0
    set worst ""
    dict for {pin limit} $::budget_pins {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    unset_path_exceptions -from [dict keys $::budget_pins]
    return $worst
}
# Nets of the ECO's cells whose extracted slew at a load exceeds
# CLCT_ECO_SLEW_CHECK ns get a chain of buffers towards the loads over
# CLCT_ECO_FAR_LOAD um from their driver, ahead of each repair round after
# the first, since the repair sees the estimate of a wire, not its
# extraction; such a net also calls for that round. A single buffer halfway
# left a 1,000 um net at 0.89 ns (trial 21g). The sign-off's
# extraction read up to 1.35 times the ECO session's wire capacitance on
# single nets (run 21: a 471 um net of a new cell, 0.126 against 0.094 pF,
# 1.025 ns of slew in the sign-off where the session read it within its
# margin), with a median of 0.98 over all nets.
proc slow_loads {} {
    set loads {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] || [string match *__diode_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]
                || [dict exists $::clock_leaves [$net getName]] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $::env(CLCT_ECO_SLEW_CHECK)} {
                dict lappend loads [$net getName] $iterm
            }
        }
    }
    return $loads
}
# A chain of buffers, one every CLCT_ECO_MEND_SPAN um from the driver
# towards the far loads' centre, the last driving the far loads.
proc far_loads {net driver} {
    lassign [pin_center $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [pin_center $iterm] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > 1000 * $::env(CLCT_ECO_FAR_LOAD)} {
            lappend far $iterm
        }
    }
    return $far
}
set mended 0
proc mend_slow_nets {} {
    set nets 0
    set buffers 0
    dict for {name slow} [slow_loads] {
        set net [$::block findNet $name]
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set far [far_loads $net $driver]
        if {![llength $far]} {
            continue
        }
        set names [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        set x 0.0
        set y 0.0
        foreach iterm $far {
            lassign [pin_center $iterm] lx ly
            set x [expr {$x + $lx / [llength $far]}]
            set y [expr {$y + $ly / [llength $far]}]
        }
        lassign [pin_center $driver] px py
        set span [expr {1000.0 * $::env(CLCT_ECO_MEND_SPAN)}]
        set length [expr {abs($x - $px) + abs($y - $py)}]
        set steps [expr {max(1, int(ceil($length / $span)) - 1)}]
        for {set step 1} {$step <= $steps} {incr step} {
            set share [expr {double($step) / ($steps + 1)}]
            set bx [expr {($px + $share * ($x - $px)) / 1000.0}]
            set by [expr {($py + $share * ($y - $py)) / 1000.0}]
            insert_buffer -buffer_cell $::env(CLCT_ECO_MEND_BUFFER) -load_pins [get_pins $names] \
                -location [list $bx $by] -buffer_name eco_mend -net_name eco_mend
            incr buffers
        }
        incr nets
    }
    incr ::mended $buffers
    eco_log 988 "$nets slow nets of the ECO's cells given $buffers buffers towards their far loads"
}
proc mendable {} {
    set count 0
    dict for {name slow} [slow_loads] {
        set net [$::block findNet $name]
        set driver [driver_of $net]
        if {$driver ne "" && [llength [far_loads $net $driver]]} {
            incr count
        }
    }
    return $count
}
proc limits_broken {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
for {set round 1} {$round == 1 || ($round <= 2 && ([worst_slack -max] < 0
                                     || [worst_slack -min] < $::env(CLCT_HOLD_MARGIN)
                                     || [limits_broken] || [budget_slack] < 0
                                     || [mendable]))} {incr round} {
    set open_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [string match *__diode_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set open_nets [$net getName] [net_signature $net]
            }
        }
    }
    if {$round > 1} {
        mend_slow_nets
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    hold_nets
    free_long_nets
    global_route -start_incremental
    repair_design -slew_margin $::env(CLCT_ECO_SLEW_MARGIN) -cap_margin $::env(CLCT_ECO_CAP_MARGIN) -verbose
    budget_paths
    eco_log 987 [format "%d partition outputs held to their budget, worst setup slack %.3f ns with it" \
        [dict size $budget_pins] [worst_slack -max]]
    repair_timing -setup -setup_margin $::env(CLCT_ECO_SETUP_MARGIN) -verbose
    unset_path_exceptions -from [dict keys $::budget_pins]
    if {[worst_slack -min] < $::env(CLCT_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(CLCT_HOLD_MARGIN) {*}$::env(CLCT_HOLD_ARGS) -verbose
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set repaired {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {(![dict exists $open_nets $name] && ![dict exists $terms $name] && ![dict exists $new_nets $name])
            || ([dict exists $open_nets $name] && [dict get $open_nets $name] ne [net_signature $net])} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched $name 1
            lappend repaired $net
        }
    }
    eco_log 978 "timing repair changed [llength $repaired] nets"
    hold_long_nets $repaired
    global_route -end_incremental
    route_until_clean
    set rounds 0
    while {$rounds < 3} {
        repair_antennas -ratio_margin 30
        route_until_clean
        incr rounds
        if {![check_antennas]} {
            break
        }
    }
    if {[check_antennas -report_file $dir/antennas.rpt]} {
        utl::error FLW 979 "function_eco: antenna faults left after the repair round"
    }
    release_nets
    extract_corners
    report_eco "repair round $round"
    eco_log 985 [format "repair round %d leaves %d slew and %d capacitance violations, %d nets with far loads over %.2f ns of slew, budget slack %.3f ns" \
        $round [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [mendable] \
        $::env(CLCT_ECO_SLEW_CHECK) [budget_slack]]
}

# Fill cells of the start that overlap no cell go back; the gaps left are
# filled under a prefix of their own.
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![regexp {^eco_} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set row [$box yMin]
    dict lappend occupied $row [list [$box xMin] [$box xMax]]
}
set fill_removed {}
set fill_kept 0
foreach fill $fill_cells {
    lassign $fill name master x1 y1 x2 y2 orient
    set clash 0
    if {[dict exists $occupied $y1]} {
        foreach span [dict get $occupied $y1] {
            if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        lappend fill_removed $name
        continue
    }
    set inst [odb::dbInst_create $block [find_master $master] $name]
    $inst setOrient $orient
    $inst setLocation $x1 $y1
    $inst setPlacementStatus PLACED
    incr fill_kept
}
filler_placement -prefix ECO_FILL_ $::env(CLCT_FILL_CELLS)
eco_log 974 "$fill_kept fill cells kept, [llength $fill_removed] under new cells removed"
global_connect
check_placement -verbose

extract_corners
report_eco "after the ECO"
report_endpoints "endpoints_after" $changed_pins
report_checks -path_delay max -through [get_pins $changed_pins] -group_path_count 3 \
    -format full_clock_expanded > $dir/paths_after_setup.rpt
report_checks -path_delay min -through [get_pins $changed_pins] -group_path_count 3 \
    -format full_clock_expanded > $dir/paths_after_hold.rpt

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set stream [open $dir/cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match ECO_FILL_* [$inst getName]]} {
        puts $stream "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name $removed {
    puts $stream "removed $name [lindex [dict get $start_cells $name] 0]"
}
foreach name $fill_removed {
    puts $stream "fill_removed $name [lindex [dict get $start_cells $name] 0]"
}
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        puts $stream "fill_added [$inst getName] [[$inst getMaster] getName]"
    }
}
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master} {
        puts $stream "resized $name $master [[$inst getMaster] getName]"
        incr resized
    } elseif {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
        puts $stream "moved $name $master"
        incr moved
    }
}
close $stream
set count_added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr count_added
    }
}
eco_log 973 [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
    $count_added [llength $removed] $resized $moved [dict size $touched]]

write_db $::env(CLCT_ECO_ODB)
