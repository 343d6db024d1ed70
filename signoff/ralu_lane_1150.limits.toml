# ARETE-RALU LANE partition at the 1.15 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the starting utilization of 62%
[[goal]]
figure = "die_area_um2"
max = 10600

# Workload power: 10% below release 1.2 in all but the SRAM charges
[[goal]]
figure = "power_mw"
max = 43.0
