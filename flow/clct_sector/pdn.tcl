# ==============================================================================
# pdn.tcl
# Sector partition power grid, met1 rails and met4 straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# The met4 straps are the partition's supply pins. The top joins them with
# its met5 straps, so they run the full height of the core.
define_pdn_grid -name core -voltage_domains CORE -pins met4

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# A pitch of 180 met4 tracks, each strap centred between two tracks. At a
# sixth of this pitch (run 6) the static drop was 0.007% against the
# partition's 1.0%. The global router's last overflow in runs 12 to 14 lay
# on the gcells that the straps' via stacks narrow, along the strip pins and
# over the enumerator.
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 165.60 -offset 55.20

add_pdn_connect -grid core -layers {met1 met4}
