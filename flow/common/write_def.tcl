# ==============================================================================
# write_def.tcl
# DEF copy of a flow database for checks
# ==============================================================================

read_db $::env(CLCT_ODB)
write_def $::env(CLCT_DEF)
