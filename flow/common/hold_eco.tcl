# ==============================================================================
# hold_eco.tcl
# Setup and hold repair on the routed database, on its own extraction
# ==============================================================================

# The repairs before detailed routing time hold on estimated wires and against
# the clock arrivals of that stage. On the routed top of run 8 sign-off found
# eight strip inputs up to 0.05 ns short of hold at ff_n40C_1v95, whose
# capture flops the finished tree clocks up to 0.18 ns after the mean arrival
# that the port budgets refer to. This round extracts the routed wires, adds
# delay where hold misses at the fast corner, and routes the changed nets
# again. Cells that stay are locked while the new ones are legalized.
#
# On run 9 no endpoint missed the margin, yet the repair padded the 128 anode
# outputs that met it by 0.035 to 0.09 ns with 240 cells. The repair now runs
# only where an endpoint misses the margin, and mends only those endpoints.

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

# The router settings of the level's late stages. The layer ranges that the
# global route hook gave some nets live only in that session: on run 12 this
# round's incremental route took three halves of the anode bus off met5 and
# the detailed route sent them round on met1 to met4 (up to 2,026 um), where
# sign-off read 1.105 ns of slew at the receiving buffer. The nets named in
# CLCT_ECO_LAYER_NETS are held to CLCT_ECO_LAYERS again before any route.
if {$::env(CLCT_TOOL_SETTINGS) ne ""} {
    source $::env(CLCT_TOOL_SETTINGS)
}
if {$::env(CLCT_ECO_LAYER_NETS) ne ""} {
    set held [get_nets $::env(CLCT_ECO_LAYER_NETS)]
    if {![llength $held]} {
        utl::error FLW 979 "hold_eco: no net matches $::env(CLCT_ECO_LAYER_NETS)"
    }
    keep_on_layers $held $::env(CLCT_ECO_LAYERS)
    utl::info FLW 980 "hold_eco: [llength $held] nets held to $::env(CLCT_ECO_LAYERS)"
}

set ::env(CLCT_SDC_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(CLCT_SDC)
if {$::env(CLCT_ECO_SDC) ne ""} {
    read_sdc $::env(CLCT_ECO_SDC)
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each corner takes the kit's extraction rules of its own side, as the
# hand-off views do.
proc extract_corners {} {
    foreach corner {slow fast} {
        set extreme [dict get $::rules $corner]
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
        write_spef $::env(CLCT_ECO_DIR)/$extreme.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CLCT_ECO_DIR)/[dict get $::rules $corner].spef
    }
}
extract_corners

proc report_eco {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    utl::info FLW 971 [format "hold_eco: %s, setup WNS %.3f ns, hold WNS %.3f ns" $label $setup $hold]
}
report_eco "routed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set terms [dict create]
foreach net [$block getNets] {
    dict set terms [$net getName] [llength [$net getITerms]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

set worst_hold [worst_slack -min]
utl::info FLW 973 [format "hold_eco: hold WNS %.3f ns against the %.3f ns margin" \
                       $worst_hold $::env(CLCT_HOLD_MARGIN)]

set worst_setup [worst_slack -max]
utl::info FLW 981 [format "hold_eco: setup WNS %.3f ns against the %.3f ns margin" \
                       $worst_setup $::env(CLCT_SETUP_MARGIN)]

remove_fillers
global_route -start_incremental

# Setup is repaired first, so that the hold cells are added against the
# final paths, and with the scan controls held at 0 as in func: left free,
# they draw the repair onto the scan enable's paths, which the shift clock
# times at 40 ns.
set controls [get_ports $::env(CLCT_SCAN_CONTROLS)]
set_case_analysis 0 $controls
set worst_func [worst_slack -max]
utl::info FLW 982 [format "hold_eco: setup WNS %.3f ns in func" $worst_func]
if {$worst_func < $::env(CLCT_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(CLCT_SETUP_MARGIN) -verbose
}
unset_case_analysis $controls
if {$worst_hold < $::env(CLCT_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(CLCT_HOLD_MARGIN) {*}$::env(CLCT_HOLD_ARGS) -verbose
}

# Slew and load are repaired on the extracted wires in every round, hold
# cells or not. The delay cells are weak (in the first round four of them
# drove their loads at up to 1.65 ns and one over its load limit), and the
# global route's repair, on estimated wires, left a reset wire of 2.65 mm at
# 1.004 ns on run 12 (limit 1.0 ns). The margin keeps what the extraction of
# the rerouted nets adds: trial 13a with 5% cleared both of run 12's pins.
repair_design -slew_margin $::env(CLCT_ECO_SLEW_MARGIN) -cap_margin $::env(CLCT_ECO_CAP_MARGIN) -verbose

# The repair may also remove or resize cells, so the cells to lock are
# looked up again by name; a resized cell stays free to move, and its nets
# are routed again.
set locked {}
set resized [dict create]
dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set resized [[$iterm getNet] getName] 1
            }
        }
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets whose pins changed lose their wires and are routed again.
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $terms $name] || [dict get $terms $name] != [llength [$net getITerms]]
        || [dict exists $resized $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
utl::info FLW 972 "hold_eco: $changed nets changed"
global_route -end_incremental
if {!$changed} {
    # Nothing was added, removed, resized or reconnected: the routed
    # database stands, with its fill put back.
    filler_placement $::env(CLCT_FILL_CELLS)
    global_connect
    check_placement -verbose
    report_eco "unchanged"
    write_db $::env(CLCT_ECO_ODB)
    exit
}
# On run 11 the first call left 480 faults on the anode bus's met5, whose
# detailed wires an incremental global route had taken off beside the new
# cells, and stopped since the count no longer fell; a second call went on
# from those wires and closed at 0. The route is called until its report
# holds no fault, three times at most.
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
proc route_until_clean {} {
    set report $::env(CLCT_ECO_DIR)/route_drc.rpt
    for {set call 1} {$call <= 3} {incr call} {
        file delete -force $report
        detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 -output_drc $report
        if {![file exists $report]} {
            utl::error FLW 974 "hold_eco: detailed routing wrote no report $report"
        }
        set faults [route_faults $report]
        utl::info FLW 975 "hold_eco: detailed routing call $call left $faults faults"
        if {$faults == 0} {
            return
        }
    }
    utl::error FLW 976 "hold_eco: $faults routing faults left after three calls"
}
route_until_clean

# The rerouted nets can break an antenna rule again: on run 11 a
# configuration net into u_sector2 came out 6% over its met3 side-area ratio
# at sign-off, which the router's own check passed. So the routes are
# repaired with the margin of the global route's repair, closed again, and
# checked, three rounds at most.
set rounds 0
while {$rounds < 3} {
    repair_antennas -ratio_margin 30
    route_until_clean
    incr rounds
    if {![check_antennas]} {
        break
    }
}
if {[check_antennas -report_file $::env(CLCT_ECO_DIR)/antennas.rpt]} {
    utl::error FLW 977 "hold_eco: antenna faults left after $rounds rounds of repair"
}
utl::info FLW 978 "hold_eco: antennas clean after $rounds rounds of repair"

filler_placement $::env(CLCT_FILL_CELLS)
global_connect
check_placement -verbose

extract_corners
report_eco "after the repair"

write_db $::env(CLCT_ECO_ODB)
