# ==============================================================================
# macros.tcl
# Macro rows, channels and anode station regions
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/clct/geometry.tcl

# ------------------------------------------------------------------------------
# Macros by master
# ------------------------------------------------------------------------------

set sectors {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        clct_sector                       { lappend sectors [$inst getName] }
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend srams [$inst getName] }
    }
}
if {[llength $sectors] != 4 || [llength $srams] != 4} {
    utl::error FLW 922 "macros: [llength $sectors] partitions and [llength $srams] SRAMs, 4 of each expected"
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# u_sector0 to u_sector3 from west to east, all R0, since one set of
# constraints serves the four copies.
set index 0
foreach name [lsort -dictionary $sectors] {
    set x [lindex $sector_xs $index]
    place_macro -macro_name $name -location [list $x $sector_y0] -orientation R0 -exact
    incr index
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Each SRAM above its sector, R0 so that port 0 on its lower edge faces the
# north channel and the encoders.
set index 0
foreach name [lsort -dictionary $srams] {
    set x [expr {$sram_x0 + $index * $sram_pitch}]
    place_macro -macro_name $name -location [list $x $sram_y0] -orientation R0 -exact
    incr index
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Soft blockages keep logic out of the gaps between the SRAMs and between the
# partitions, whose mouths otherwise overflow in global routing. Repair
# buffers may still go there.
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}

for {set gap 0} {$gap < 3} {incr gap} {
    set x [expr {$sector_x0 + $gap * $sector_pitch + $sector_width}]
    soft_blockage $x $sector_y0 [expr {$x + $sector_channel}] $sector_top
    set x [expr {$sram_x0 + $gap * $sram_pitch + $sram_width}]
    soft_blockage $x $sram_y0 [expr {$sram_x0 + ($gap + 1) * $sram_pitch}] $sram_top
}

# ------------------------------------------------------------------------------
# Anode stations
# ------------------------------------------------------------------------------

# Station 1 stands in the west margin and station 2 in the east margin, both
# level with the anode corridor, so that the bus crosses the partition row
# between them and each port path stays short. This runs after the scan swap,
# whose new instances the groups must hold.
set core   [$block getCoreArea]
set west_x [list [ord::dbu_to_microns [$core xMin]] [expr {$sector_x0 - 2.0}]]
set east_x [list [expr {[lindex $sector_xs 3] + $sector_width + 2.0}] [ord::dbu_to_microns [$core xMax]]]

foreach {station span} [list u_anode_station1 $west_x u_anode_station2 $east_x] {
    set region [odb::dbRegion_create $block $station]
    $region setRegionType INCLUSIVE
    lassign $span x0 x1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $corridor_y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $corridor_y1]
    set group [odb::dbGroup_create $region $station]
    foreach inst [$block getInsts] {
        if {[string match "$station/*" [$inst getName]]} {
            $group addInst $inst
        }
    }
    utl::info FLW 923 "macros: [llength [$group getInsts]] cells of $station kept in x $x0 to $x1 um"
}
