# =============================================================================
# meter_top_1024.toml : sign-off of the 1,024-meter top level
# =============================================================================
include = ["signoff/meter_top_1024.limits.toml", "signoff/meter_top_1024.bumps.toml"]
design  = "designs/meter_top_1024.json"
patience = 3

[files]
synth = "build/meter_top_1024/synth/synth.v"
def   = "build/meter_top_1024/final/final.def"
gds   = "build/meter_top_1024/final/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/meter_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meter_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "meter_partition"
lef  = "build/meter_partition_1024/views/meter_partition.lef"
gds  = "build/meter_partition_1024/final/final.gds"
lib  = { slow = "build/meter_partition_1024/views/meter_partition_slow.lib", fast = "build/meter_partition_1024/views/meter_partition_fast.lib", typical = "build/meter_partition_1024/views/meter_partition_typical.lib" }
report = "build/signoff/meter_partition_1024/report.json"

# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The supply sources are the bump sites of signoff/meter_top_1024.bumps.toml,
# which make d1024-bump-sites writes from the top's grid.

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# check-rebuilt holds the derivative's final layouts to release 1.6's table:
# a cell moved in the top's stream must fail it.
[[fault]]
name    = "changed_top_1024"
build   = "${PYTHON_EXE:-python3} tests/faults/moved_cell.py build/meter_top_1024/final/final.gds build/meter_top_1024/final/final.gds"
command = "make check-rebuilt REBUILT_DIGESTS=checks/release_1_6.digests"
says    = "FAIL meter_top_1024"
needs   = ["build/meter_partition_1024/final/final.def", "build/meter_partition_1024/final/final.gds",
           "build/meter_top_1024/final/final.def", "build/meter_top_1024/final/final.gds"]

# -----------------------------------------------------------------------------
# Port budgets beyond the limits
# -----------------------------------------------------------------------------
[[timing.port]]
name      = ["desc*"]
modes     = ["shift"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["res*"]
modes     = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["reg_ack", "reg_rdata"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# -----------------------------------------------------------------------------
# Bench of the paced sweep
# -----------------------------------------------------------------------------
# The paced bench with the derivative's patch, as in the partition's
# configuration.
[[extra_bench]]
top       = "meter_paced_tb"
files     = ["build/d1024/model/meter_model_pkg.sv", "build/d1024/tb/meter_check_pkg.sv",
             "build/d1024/tests/bench/meter_paced_tb.sv"]
plusargs  = ["+test=paced_hold", "+test=sweep_window0", "+test=sweep_window3", "+test=idle_start"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_access_control.acknowledge", "u_register_port.request"]
reason = "request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous reset pin of the clk domain, sampled by its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_register_port.u_reset_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous reset pin of the reg_clk domain, sampled by its reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_access_control.hold_data"]
to     = ["u_register_port.reg_rdata"]
reason = "read data held on clk until the synchronized acknowledge loads it on reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.access_write", "u_register_port.access_wdata", "u_register_port.access_address"]
to     = ["g_group[*].u_fanout.write", "g_group[*].u_fanout.wdata", "g_group[*].u_fanout.address"]
reason = "access captured on reg_clk and held until the synchronized request starts it on clk"
