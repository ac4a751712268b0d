# ==============================================================================
# check_stage.tcl
# Constraints, supplies and macros of a placed level
# ==============================================================================

set mode $::env(CLCT_SDC_MODE)
set faults {}

read_db $::env(CLCT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(CLCT_EXTRA_LIBS) {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A query that finds nothing only warns while the file is read, so the
# messages are kept and searched.
with_output_to_variable reading {read_sdc $::env(CLCT_SDC)}
puts $reading
foreach line [split $reading \n] {
    if {[regexp -nocase {not found|matches nothing|is dropped|no objects} $line]} {
        lappend faults "$mode: $line"
    }
}

# Each class of fault that check_setup finds opens with "There is" or
# "There are"; other warnings of the session may show in its output too.
with_output_to_variable setup {check_setup -verbose}
puts $setup
foreach line [split $setup \n] {
    if {[regexp {There (is|are) [0-9]+} $line]} {
        lappend faults "$mode: $line"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    lappend faults "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net: $message"
    }
}

# ------------------------------------------------------------------------------
# Macros and placement
# ------------------------------------------------------------------------------

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] lies outside the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend faults "[$inst getName] is off the 5 nm manufacturing grid"
    }
    if {![$inst isFixed]} {
        lappend faults "[$inst getName] is not fixed"
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "check_stage: $mode constraints, supplies and placement clean"
