# ==============================================================================
# write_netlist.tcl
# Verilog netlists of a flow database for the equivalence check
# ==============================================================================

read_db $::env(CLCT_ODB)
write_verilog $::env(CLCT_NETLIST)

# ------------------------------------------------------------------------------
# Copy for the equivalence check
# ------------------------------------------------------------------------------

# The copy leaves out the ports of CLCT_DROP_PORTS (glob patterns, such as
# the scan outputs that the RTL ties off) and every cell without a signal pin
# (taps, fill), so that the check has nothing to drop by guesswork. The ports
# are removed in memory only, and the nets behind them keep their drivers.
set block [ord::get_db_block]

set dropped 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(CLCT_DROP_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr dropped
            break
        }
    }
}
if {$dropped == 0} {
    utl::error FLW 921 "write_netlist: no port matches $::env(CLCT_DROP_PORTS)"
}

set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $name
    }
}

utl::info FLW 922 "write_netlist: $dropped ports and the cells [join $physical {, }] left out of the copy"
write_verilog -remove_cells $physical $::env(CLCT_CHECK_NETLIST)
