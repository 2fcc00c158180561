# meter_partition_1024: the specification's limits for one partition of the 1,024-meter derivative
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 1.5

# Speed grade of 1.3 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at the specification's 53% starting utilization (112.536 x 113.400 um)
[[goal]]
figure = "die_area_um2"
max = 12762.0
