# ============================================================================
# miter.tcl : gated sector front end against its revision 2 RTL
# ============================================================================

set here      [file dirname [file normalize [info script]]]
set gold_root $::env(PROOF_GOLD)
set gate_root $::env(PROOF_GATE)
set files     $::env(PROOF_FILES)
set work      $::env(PROOF_WORK)

# The cluster records are free inputs that both copies share, which removes
# the strip pipeline ahead of them. Each copy shows the operands of the
# enumerator's registers, the layer alignment's store and the configuration
# registers, and proof_top.sv compares them in the clocks in which they are
# loaded. Everything that reads them is the same RTL in both copies.
set cut {layer[0].clusters layer[1].clusters layer[2].clusters}
set shown(gold) {bx position middle beat0_peak store_pos store_pos3 store_pos5
                 threshold chi2_cut enable index}
set shown(gate) {bx position0 middle beat0_peak beat1_peak store_pos store_pos3 store_pos5
                 threshold chi2_cut enable index}

# ----------------------------------------------------------------------------
# Both copies
# ----------------------------------------------------------------------------

foreach side {gold gate} root [list $gold_root $gate_root] {
  yosys design -reset
  foreach file $files {
    yosys read_verilog -defer $root/$file
  }
  yosys read_verilog -lib $here/../mutant_proof/clock_gate_cell.v
  yosys hierarchy -top clct_sector
  yosys proc
  yosys flatten
  yosys expose -input {*}[lmap wire $cut {string cat "w:" $wire}]
  yosys expose {*}[lmap wire $shown($side) {string cat "w:" $wire}]
  yosys delete -port w:sec_segment w:sec_scan_out
  yosys opt_clean

  # clock gates as flop enables
  yosys write_rtlil $work/$side.gated.il
  exec python3 $here/../mutant_proof/gate_enables.py $work/$side.gated.il $work/$side.il
  yosys design -reset
  yosys read_rtlil $work/$side.il
  yosys rename clct_sector $side
  yosys design -stash $side
}

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Proof model
# ----------------------------------------------------------------------------

yosys read_verilog -formal -sv $here/proof_top.sv
yosys hierarchy -top proof_top
yosys proc
yosys flatten
yosys async2sync
yosys memory
yosys opt -fast

# Both copies start from zero, as one chip with and without the change does.
yosys setundef -zero -init
yosys tee -o $work/model_stat.txt stat
yosys write_rtlil $work/model.il
