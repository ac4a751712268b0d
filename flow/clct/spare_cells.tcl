# ==============================================================================
# spare_cells.tcl
# Top spare cells in the bands and margins
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/common/spare_cells.tcl
source $::env(CLCT_FLOW_DIR)/clct/geometry.tcl

# A row of groups along the middle of each band that holds logic (the south
# band, the north channel with the sorter and encoders, and the north band)
# and three groups down the middle of each margin beside the partition row.
# Eight groups a row put every point of the bands within about 200 um of a
# group (Floorplan, section 12).
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set per_row 8
set per_margin 3

set bands [list [expr {($core_y0 + $south_band) / 2}] \
                [expr {($sector_top + $sram_y0) / 2}] \
                [expr {($sram_top + $core_y1) / 2}]]
set margins [list [expr {($core_x0 + $sector_x0) / 2}] \
                  [expr {([lindex $sector_xs end] + $sector_width + $core_x1) / 2}]]

set points {}
foreach y $bands {
    for {set column 0} {$column < $per_row} {incr column} {
        lappend points [expr {$core_x0 + ($core_x1 - $core_x0) * ($column + 0.5) / $per_row}] $y
    }
}
foreach x $margins {
    for {set row 0} {$row < $per_margin} {incr row} {
        lappend points $x [expr {$sector_y0 + $sector_height * ($row + 0.5) / $per_margin}]
    }
}
spare_groups $points clk
