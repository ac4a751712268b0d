# Cathode LCT segment finder, sector partition: the specification's limits

kind = "block"
kit  = "sky130hd"

# Twice the 17,000-cell estimate of one sector
cells = 34000

[limits]
# 3% static drop per rail, shared between the levels: 2.0% top, 1.0% partition
ir_drop_pct = 1.0

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

# Clock: main 80.16 MHz in function, 25 MHz in scan shift

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.37]

# Outline at the specification's 50% utilization: the routed partition holds
# about 224,400 um2 of cells (fill left out, taps and diodes counted), so its
# core is at most about 449,000 um2; with the 2:3 outline on the site and row
# grids and the core's margins, the die is at most 466,000 um2.
[[goal]]
figure = "die_area_um2"
max    = 466000

# Power on the workload: 8% under release 1.2's 26.69 mW (run 16), in which
# registers drew 9.73 mW and the clock tree 3.61 mW.
[[goal]]
figure = "power_mw"
max    = 24.5
