# ==============================================================================
# antenna_repair.tcl
# Antenna repair on the global routes
# ==============================================================================

# Repaired with 30% below the allowed ratios, because the detailed routes
# come out longer than the global ones.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
