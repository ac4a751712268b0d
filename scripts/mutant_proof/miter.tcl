# ============================================================================
# miter.tcl : sector with and without one mutant, as one proof model
# ============================================================================

set here       [file dirname [file normalize [info script]]]
set gold_root  $::env(PROOF_GOLD)
set gate_root  $::env(PROOF_MUTANT)
set files      $::env(PROOF_FILES)
set scan_free  $::env(PROOF_SCAN_FREE)
set reset_steps $::env(PROOF_RESET_STEPS)
set output     $::env(PROOF_MODEL)
set work       [file dirname $output]
set start      $::env(PROOF_START)

# The front end ahead of the enumerator and the fit engine holds no mutant,
# so its outputs become inputs that both copies share. That only adds input
# sequences, which keeps a proof sound, and it removes the strip pipeline.
set cut {position0 middle beat0_peak beat1_peak store_pos store_pos3 store_pos5}

# ----------------------------------------------------------------------------
# Both copies
# ----------------------------------------------------------------------------

foreach side {gold gate} root [list $gold_root $gate_root] {
  yosys design -reset
  foreach file $files {
    yosys read_verilog -defer $root/$file
  }
  yosys read_verilog -lib $here/clock_gate_cell.v
  yosys hierarchy -top clct_sector
  yosys proc
  yosys flatten
  yosys expose -input {*}[lmap wire $cut {string cat "w:" $wire}]

  # Expose passes over a name that matches no wire without an error, so each
  # cut is checked to be an input port afterwards.
  foreach wire $cut {
    yosys select -assert-count 1 i:$wire
  }
  yosys opt_clean

  # clock gates as flop enables, fit arithmetic as free values
  yosys write_rtlil $work/$side.gated.il
  exec python3 $here/gate_enables.py $work/$side.gated.il $work/$side.enabled.il
  exec python3 $here/abstract_fit.py $side $work/$side.enabled.il $work/$side.il
  yosys design -reset
  yosys read_rtlil $work/$side.il
  yosys rename clct_sector $side
  yosys design -stash $side
}

yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Miter and environment
# ----------------------------------------------------------------------------

yosys miter -equiv -flatten -make_outputs gold gate miter
yosys hierarchy -top miter
yosys opt -fast

yosys read_verilog -formal -sv $here/proof_top.sv
yosys chparam -set SCAN_FREE $scan_free proof_top
yosys chparam -set RESET_STEPS $reset_steps proof_top
yosys hierarchy -top proof_top
yosys proc
yosys flatten
yosys opt_clean

# one set of the registers ahead of the issue flops
yosys write_rtlil $work/copies.il
exec python3 $here/share_upstream.py $work/copies.il $work/shared.il
yosys design -reset
yosys read_rtlil $work/shared.il
yosys opt

# A zero start gives both copies the same start state, as one chip with and
# without the mutant has. With "any" every register of each copy starts free.
if {$start eq "zero"} {
  yosys setundef -zero -init
}

yosys write_rtlil $output
