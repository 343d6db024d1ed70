# ARETE-RALU SLICER partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x28 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the starting utilization of 62%
[[goal]]
figure = "die_area_um2"
max = 6970

# Workload power: 10% below release 1.2 in all but the SRAM charges
[[goal]]
figure = "power_mw"
max = 12.7
