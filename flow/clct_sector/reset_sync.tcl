# ==============================================================================
# reset_sync.tcl
# Reset synchronizer fixed beside its pin
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/place_in_rows.tcl

# Left to the placer, the synchronizer and its test bypass followed the
# sec_test_mode pin and the scan chains to the north edge (y = 797 um),
# about 800 um from rst_n, and the bound from rst_n in shift then lost
# 0.65 ns to the buffers along that wire. Its cells are set in the rows
# beside the pin once the cells have their places, and fixed there after
# legalizing (fix_placed.tcl). The chains keep the order
# that they were stitched in, so the synchronizer's two flops lie about
# 800 um from their neighbours in the chain, which shift at 40 ns can take.
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
    if {[string match u_reset_sync/* [$inst getName]]} {
        lappend cells $inst
    }
}
set flops 0
foreach inst $cells {
    if {[$inst findITerm RESET_B] ne "NULL"} {
        incr flops
    }
}
if {$flops != 2} {
    utl::error FLW 942 "reset_sync: $flops flops found under u_reset_sync, 2 expected"
}

set pin [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
# Set 40 um above the core's south edge, clear of the strip registers and
# input buffers, which fill 60 to 85% of the lowest four rows of the
# middle (about 40% above them). In those rows the synchronizer's cells
# pushed the strip cells into the strap columns and left a gcell edge over.
set rise_um 40.0
set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + $rise_um}]

set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
set box [place_in_rows $ordered $x $y PLACED]
utl::info FLW 943 "reset_sync: [llength $cells] cells set at ([join $box {, }]) um, beside rst_n at x = $x um"
