# ==============================================================================
# clct_eco.toml : sign-off of revision 2, the ECO on release 1.2's top
# ==============================================================================

include = ["signoff/clct.limits.toml", "signoff/clct_eco_frozen.toml"]
name    = "clct-eco"
design  = "designs/clct_eco.json"

# The top's die is about ten times the partition's, so every tool of the
# sign-off gets three times its usual time-out.
patience = 3

# The resynthesized revision 2 RTL, and the layout after the ECO
[files]
synth = "build/clct_eco/synth/clct.v"
def   = "build/clct_eco/final.def"
gds   = "build/clct_eco/final.gds"

# ------------------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------------------

# Set before the first routed run, from its patch: 878 cells of the new
# cones and 13 registers (the patch with the held duplicate flags has 864
# and 16). Antenna diodes and timing repair of the new cells come on top,
# fill cells too if they are counted. At most the 1,093 cells of release
# 1.2's old cones can be removed. No cell of release 1.2 may move or change
# size. The nets of the new cells (905) and those that lose or gain a pin
# are routed again.
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 1093

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1600

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints pick their mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/clct.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clct.sdc"]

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

# The routed partition's hand-off views, as the layout used them
[[macro]]
name = "clct_sector"
lef  = "build/clct_sector/handoff/clct_sector.lef"
gds  = "build/clct_sector/handoff/clct_sector.gds"
lib  = { slow = "build/clct_sector/handoff/clct_sector_ss_100C_1v60.lib", typical = "build/clct_sector/handoff/clct_sector_tt_025C_1v80.lib", fast = "build/clct_sector/handoff/clct_sector_ff_n40C_1v95.lib" }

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
