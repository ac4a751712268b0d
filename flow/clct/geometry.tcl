# ==============================================================================
# geometry.tcl
# Top floorplan coordinates from the die and macro sizes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set sector_master [$db findMaster clct_sector]
set sram_master   [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sector_width  [ord::dbu_to_microns [$sector_master getWidth]]
set sector_height [ord::dbu_to_microns [$sector_master getHeight]]
set sram_width    [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height   [ord::dbu_to_microns [$sram_master getHeight]]

proc round_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc round_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# ------------------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------------------

# Copies stand a multiple of 0.92 um apart, so the pins of every copy fall on
# the top's met2 and met4 tracks, with channels of at least 20 um.
set south_band    141.44
set sector_pitch  [round_up [expr {$sector_width + 20.0}] 0.92]
set sector_x0     [round_down [expr {($die_width - 3 * $sector_pitch - $sector_width) / 2}] 0.92]
set sector_y0     $south_band
set sector_top    [expr {$sector_y0 + $sector_height}]
set sector_channel [expr {$sector_pitch - $sector_width}]
set sector_xs {}
for {set sector 0} {$sector < 4} {incr sector} {
    lappend sector_xs [expr {$sector_x0 + $sector * $sector_pitch}]
}

# ------------------------------------------------------------------------------
# SRAM row
# ------------------------------------------------------------------------------

# 60 um between the memories. Their top edges lie 0.8 um above a multiple
# of 6.9 um, which routes cleanly beside these macros. The north channel
# below them is at least 150 um tall: at 85 um about 500 nets crossed its
# stretch above one partition on under 490 tracks, because the segment
# buses, the configuration to the partitions' north pins and SRAM port 0
# all run along it.
set sram_pitch [round_up [expr {$sram_width + 60.0}] 0.46]
set sram_x0    [round_down [expr {($die_width - 3 * $sram_pitch - $sram_width) / 2}] 0.46]
set sram_top   [expr {[round_up [expr {$sector_top + 150.0 + $sram_height - 0.8}] 6.9] + 0.8}]
set sram_y0    [expr {$sram_top - $sram_height}]

if {$sram_top + 100.0 > $die_height} {
    utl::error FLW 921 "geometry: the SRAM row ends at $sram_top um, too close to the die top at $die_height um"
}

# ------------------------------------------------------------------------------
# Anode corridor
# ------------------------------------------------------------------------------

# Across the middle of the partition row, kept free of supply straps. Each
# anode bit has two rows (5.44 um) of it, so that the repeaters of
# neighbouring bits in the middle channel stand far enough apart for their
# met5 via stacks (256 rows, 696 um). At 480 um the repeaters of
# neighbouring bits stood one row apart and detailed routing left 7,131
# met5 faults; with exactly 128 met5 tracks (440 um) and single wires the
# global router had found room for only some 116 bits.
set corridor_height 700.0
set corridor_y0 [expr {$sector_y0 + ($sector_height - $corridor_height) / 2}]
set corridor_y1 [expr {$corridor_y0 + $corridor_height}]
