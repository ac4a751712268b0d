# ==============================================================================
# spare_cells.tcl
# Spare cell groups for metal-only changes
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/place_in_rows.tcl

# The cells of one group, by name and master
set ::spare_masters {
    inv_0   sky130_fd_sc_hd__inv_2
    inv_1   sky130_fd_sc_hd__inv_2
    nand2_0 sky130_fd_sc_hd__nand2_2
    nand2_1 sky130_fd_sc_hd__nand2_2
    nor2_0  sky130_fd_sc_hd__nor2_2
    nor2_1  sky130_fd_sc_hd__nor2_2
    mux2_0  sky130_fd_sc_hd__mux2_1
    a21oi_0 sky130_fd_sc_hd__a21oi_1
    tie     sky130_fd_sc_hd__conb_1
    flop    sky130_fd_sc_hd__sdfxtp_1
}

# Creates group spare_INDEX round (x, y) in microns. Every input is tied
# through the group's own tie cell, and every output is left open. The gates
# and the tie cell are kept from the repairs, and fixed once legalizing has
# set them down (fix_placed.tcl). Fixed before it, they pushed the placed
# cells aside and left gcell edges over capacity. The flop takes the
# clock port's net and stays movable and free of dont_touch, because the
# tree builder must reconnect its clock pin (ODB-0370 otherwise); its data,
# scan data and scan enable are tied low, so it holds 0 and joins no chain.
proc spare_group {index x y clock_net} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set cells [dict create]
    foreach {name master} $::spare_masters {
        set cell [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$name]
        if {$cell eq "NULL"} {
            utl::error FLW 951 "spare_cells: spare_${index}_$name could not be created"
        }
        dict set cells $name $cell
    }

    set low  [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    set tie  [dict get $cells tie]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high

    # Inputs by the level they are tied to
    set tied {
        low  {inv_0 A inv_1 A nand2_0 A nand2_0 B nand2_1 A nand2_1 B
              nor2_0 A nor2_0 B nor2_1 A nor2_1 B flop D flop SCD flop SCE}
        high {mux2_0 A0 mux2_0 A1 mux2_0 S a21oi_0 A1 a21oi_0 A2 a21oi_0 B1}
    }
    foreach {level pins} $tied {
        foreach {name pin} $pins {
            [[dict get $cells $name] findITerm $pin] connect [set $level]
        }
    }
    [[dict get $cells flop] findITerm CLK] connect $clock_net

    set gates {}
    dict for {name cell} $cells {
        if {$name ne "flop"} {
            lappend gates $cell
            $cell setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set box [place_in_rows $gates $x $y PLACED]
    place_in_rows [list [dict get $cells flop]] $x $y PLACED
    return $box
}

# Groups at the points given, as a list of x y pairs in microns, numbered
# from 0 in that order. The supply pins are joined at the end.
proc spare_groups {points clock_port} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 952 "spare_cells: the clock port $clock_port has no net"
    }
    set index 0
    foreach {x y} $points {
        set box [spare_group $index $x $y $clock_net]
        utl::info FLW 953 [format "spare_cells: group %d at (%.2f, %.2f) um, gates in (%s) um" \
            $index $x $y [join $box {, }]]
        incr index
    }
    global_connect
    utl::info FLW 954 "spare_cells: $index groups of [expr {[llength $::spare_masters] / 2}] cells"
}
