# meter_top_1024: the specification's limits for the top level of the 1,024-meter derivative
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.0

# Speed grade of 1.3 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_mpps"
min = 1289.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline of the partition column with strips sized by their contents (132.948 x 481.680 um)
[[goal]]
figure = "die_area_um2"
max = 64039.0
