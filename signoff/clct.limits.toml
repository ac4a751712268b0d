# Cathode LCT segment finder, top level: the specification's limits

kind = "block"
kit  = "sky130hd"

# Top-level cells alone (partitions are hardened): twice the 15,000 estimate
cells = 30000

[limits]
# 3% static drop per rail, shared between the levels: 2.0% top, 1.0% partition
ir_drop_pct = 2.0

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

# Each SRAM is taken at 5 mW. The command adds this figure to the SRAM
# view's own 4.45 mW on the workload (release 1.2, run 16).
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 0.55

[timing]
# Longest bound on the APB handshake crossings and the reset inputs
max_delay_ns = 12.0

# Clocks: main 80.16 MHz and APB 20 MHz in function, both 25 MHz in scan shift

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.37]

# Port budgets, from the mean clock arrival at the registers

[[timing.port]]
name     = "strip_*"
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name     = "l1a"
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "trig_*"
modes     = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name      = "rdo_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "anode_*"
modes     = ["func"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 6.8]

# APB: 40% of the 50 ns pclk period
[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan: 40% of the 40 ns shift period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput and the two latencies, from the testbench's FIGURE lines

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max    = 22

[[goal]]
figure = "bench_min_anode_latency_cycles"
min    = 3

[[goal]]
figure = "bench_max_anode_latency_cycles"
max    = 3

[[goal]]
figure = "bench_bx_per_kcycle"
min    = 500

# Power on the workload: four partitions at 24.5 mW, four SRAMs at 5 mW and
# 29.0 mW of the top's own logic, against 158.5 mW in release 1.2 (run 16,
# the SRAMs at 5 mW): 106.75 mW in partitions, 31.79 mW own.
[[goal]]
figure = "power_mw"
max    = 147.0
