# ==============================================================================
# clct.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/clct.limits.toml"
design  = "designs/clct.json"

# The top's die is about ten times the partition's, so every tool of the
# sign-off gets three times its usual time-out.
patience = 3

[files]
synth = "build/clct/synth/clct.v"
def   = "build/clct/final.def"
gds   = "build/clct/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints pick their mode from SIGNOFF_MODE. Each mode has corners
# of its own, so that it reads the partition's views of that mode.
[[mode]]
name    = "func"
sdc     = ["constraints/clct.sdc"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

[[mode]]
name    = "shift"
sdc     = ["constraints/clct.sdc"]
corners = ["shift_ss_100C_1v60", "shift_ff_n40C_1v95"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"

[[corner]]
name = "tt_025C_1v80"

[[corner]]
name = "ff_n40C_1v95"

# The kit's slow and fast cells again, for the partition's shift views
[[corner]]
name = "shift_ss_100C_1v60"
role = "slow"
rc   = "max"
lib  = "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "shift_ff_n40C_1v95"
role = "fast"
rc   = "min"
lib  = "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The flow's copy of the SRAM's LEF, with antenna gate areas added to its
# inputs. Sign-off times the kit's own typical Liberty.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The routed partition's hand-off views, by corner and mode
[[macro]]
name = "clct_sector"
lef  = "build/clct_sector/handoff/clct_sector.lef"
gds  = "build/clct_sector/handoff/clct_sector.gds"

[macro.lib]
ss_100C_1v60       = "build/clct_sector/handoff/clct_sector_ss_100C_1v60.lib"
tt_025C_1v80       = "build/clct_sector/handoff/clct_sector_tt_025C_1v80.lib"
ff_n40C_1v95       = "build/clct_sector/handoff/clct_sector_ff_n40C_1v95.lib"
shift_ss_100C_1v60 = "build/clct_sector/handoff/clct_sector_shift_ss_100C_1v60.lib"
shift_ff_n40C_1v95 = "build/clct_sector/handoff/clct_sector_shift_ff_n40C_1v95.lib"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports in func and functional ports in shift keep the budgets they have
# in the other mode.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name     = "strip_*"
modes    = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name     = "l1a"
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "trig_*"
modes     = ["shift"]
output_ns = [0.0, 6.2]

[[timing.port]]
name      = "rdo_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "anode_*"
modes     = ["shift"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name       = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# The SRAM's address and mask pins carry a 0.04 ns slew limit that no cell
# meets; they are held to the constraints' 1.0 ns limit instead.
[[timing.macro_pin]]
name   = ["u_sram*/u_macro/addr0*", "u_sram*/u_macro/addr1*", "u_sram*/u_macro/wmask0*"]
reason = "the kit's SRAM view limits these pins to 0.04 ns, which no standard cell can drive"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn"]
reason = "test_mode bypasses both reset synchronizers in scan shift, so each reset port drives its flops directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "outside pins, asserted asynchronously and released through the two-flop reset synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request"]
reason = "APB request level from the pclk side, taken into clk by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge", "u_config.reset_flag"]
reason = "acknowledge and the stretched clk reset flag, taken into pclk by two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.hold_address", "u_apb_slave.hold_write", "u_apb_slave.hold_write_data"]
reason = "hold registers that change only while no request is outstanding; the clk side takes them after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.response_data", "u_config.response_error"]
reason = "read data held from execution until the request falls; the pclk side takes it after its synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "held at 0 in func and at 1 in shift"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset paddr[1:0] is ignored (Cathode LCT Segment Finder: Interface, section 3)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
