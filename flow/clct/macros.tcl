# ==============================================================================
# macros.tcl
# Macro rows and channels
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
