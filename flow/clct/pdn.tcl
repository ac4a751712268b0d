# ==============================================================================
# pdn.tcl
# Top-level power grid on met4 and met5
# ==============================================================================

source $::env(CLCT_FLOW_DIR)/clct/geometry.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Fed at the ends of its straps on the die edge, so both strap layers reach
# the boundary and are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 55.20 -offset 27.60 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 3.20 -pitch 54.40 -offset 27.20 -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps stay out of the anode corridor across the whole die, so
# that the anode buffers in the margins reach met5 clear of them. This
# blockage only shapes the grid and is removed once the grid is built.
set met5 [[ord::get_db_tech] findLayer met5]
set die  [$block getDieArea]
odb::dbObstruction_create $block $met5 \
    [$die xMin] [ord::microns_to_dbu $corridor_y0] [$die xMax] [ord::microns_to_dbu $corridor_y1]

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The SRAMs' met4 rings and the partitions' met4 straps take the met5 straps
# that cross them.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo 2.0 -grid_over_pg_pins
add_pdn_connect -grid sram -layers {met4 met5}

define_pdn_grid -name partition -macro -cells clct_sector -halo 2.0 -grid_over_pg_pins
add_pdn_connect -grid partition -layers {met4 met5}
