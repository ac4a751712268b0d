# ==============================================================================
# clct_sector.toml : sign-off configuration of the sector partition
# ==============================================================================

include = "signoff/clct_sector.limits.toml"
design  = "designs/clct_sector.json"

[files]
synth = "build/clct_sector/synth/clct_sector.v"
def   = "build/clct_sector/final.def"
gds   = "build/clct_sector/final.gds"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The partition where it stands in the top, all four copies, with the top's
# own runs.
[[extra_bench]]
top   = "clct_tb"
files = [
  "rtl/clct_strip_input.v",
  "rtl/clct_sorter.v",
  "rtl/clct_trigger_link.v",
  "rtl/clct_secded_parity.v",
  "rtl/clct_secded_encoder.v",
  "rtl/clct_secded_decoder.v",
  "rtl/clct_sram_512x32.v",
  "rtl/clct_bx_counter.v",
  "rtl/clct_readout.v",
  "rtl/clct_apb_slave.v",
  "rtl/clct_config.v",
  "rtl/clct_anode_station.v",
  "rtl/clct.v",
  "tb/clct_tb.sv",
]
plusargs = [
  "+test=workload",
  "+test=cases +cases=dr1_two_tracks,dr2_boundary,dr3_noise,key_layer_noise,fit_stress,dr11_duplicate_then_apart",
  "+test=cases +cases=neighbour_track,boundary_inclined,thresholds_pedestals,sector_enable,charge_rank",
  "+test=clk_reset",
  "+test=apb_reset",
  "+test=l1a_after_reset",
]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints pick their mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/clct_sector.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clct_sector.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition's own budgets, derived in the floorplan document: inputs come
# from top flops in the south band and the north channel, outputs go to the
# sorter and SEC-DED write registers in the north channel.
[[timing.port]]
name     = ["sec_strip*", "sec_beat", "sec_threshold*", "sec_chi2_cut*", "sec_enable", "sec_index*"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "sec_segment*"
output_ns = [-0.15, 10.2]

[[timing.port]]
name       = ["sec_scan_in*", "sec_scan_out*"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The SRAM stands in the top-level RTL that the bench simulates around the
# partition.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "sec_test_mode bypasses the reset synchronizer in scan shift, so the reset port drives the flops directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "synchronized clk reset of the top, released again through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "static"
from   = ["sec_scan_en", "sec_test_mode", "sec_index"]
reason = "scan controls held at 0 in func and at 1 in shift; sec_index is tied at the top"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { sec_scan_en = 0, sec_test_mode = 0 }
ports  = ["sec_scan_in*", "sec_scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
