# ============================================================================
# equiv.tcl : top's own logic against revision 2, by induction
# ============================================================================

set here    [file dirname [file normalize [info script]]]
set gold    $::env(PROOF_GOLD)
set gate    $::env(PROOF_GATE)
set work    $::env(PROOF_WORK)
set steps   $::env(PROOF_STEPS)
set private $::env(PROOF_PRIVATE)
set gates   [file normalize $here/../mutant_proof/gate_enables.py]
set cell    [file normalize $here/../mutant_proof/clock_gate_cell.v]

# Units outside the top's own logic, and the memories, are cut
set cut_files {clct_sector.v clct_sorter.v clct_apb_slave.v clct_reset_sync.v clct_sram_512x32.v}

# ----------------------------------------------------------------------------
# Both copies
# ----------------------------------------------------------------------------

foreach side {gold gate} root [list $gold $gate] {
  yosys design -reset
  foreach file [lsort [glob $root/*.v]] {
    if {[file tail $file] in $cut_files} {
      continue
    }
    yosys read_verilog -defer $file
  }
  yosys read_verilog -defer $here/memory_cut.v
  yosys read_verilog -lib $here/cut_units.v
  yosys read_verilog -lib $cell
  yosys hierarchy -check -top clct
  yosys proc
  yosys flatten
  yosys opt_clean

  # clock gates as flop enables
  yosys write_rtlil $work/$side.gated.il
  exec python3 $gates $work/$side.gated.il $work/$side.enabled.il >@ stdout
  yosys design -reset
  yosys read_rtlil $work/$side.enabled.il
  yosys read_verilog -lib $here/cut_units.v
  yosys read_verilog -lib $here/memory_cut.v
  yosys hierarchy -top clct
  yosys expose -evert t:clct_sector t:clct_sorter t:clct_apb_slave t:clct_reset_sync t:proof_memory %u %u %u %u
  yosys rename clct $side
  yosys design -stash $side
}

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Register correspondence
# ----------------------------------------------------------------------------

# Every register of both copies is compared, except those that the change
# lets differ in cycles where their value is not used. Their equality at
# the cycles of use follows from the compared outputs.
set selection {gold gate %u}
foreach name $private {
  lappend selection gold/w:$name gate/w:$name %u %d
}
yosys expose -dff -shared {*}$selection

# ----------------------------------------------------------------------------
# Miter and induction
# ----------------------------------------------------------------------------

yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
yosys async2sync
yosys dffunmap
yosys opt -fast
yosys stat
yosys write_rtlil $work/miter.il

# Function mode only: scan enable opens every clock gate, which a load mux
# of revision 2 does not follow.
yosys tee -o $work/induction.txt sat -tempinduct -prove-asserts -set-init-zero -maxsteps $steps \
    -set in_scan_en 0 \
    -dump_vcd $work/counterexample.vcd miter
