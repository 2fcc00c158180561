# =============================================================================
# meter_top_a2.toml : sign-off of the top level, revision A2
# =============================================================================
include = ["signoff/meter_top.limits.toml", "signoff/meter_top.bumps.toml"]
design  = "designs/meter_top_a2.json"
patience = 3

[files]
synth = "build/meter_top/synth/synth.v"
def   = "build/meter_top_a2/final/final.def"
gds   = "build/meter_top_a2/final/final.gds"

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
lef  = "build/meter_partition_a2/views/meter_partition.lef"
gds  = "build/meter_partition_a2/final/final.gds"
lib  = { slow = "build/meter_partition_a2/views/meter_partition_slow.lib", fast = "build/meter_partition_a2/views/meter_partition_fast.lib", typical = "build/meter_partition_a2/views/meter_partition_typical.lib" }
report = "build/signoff/meter_partition_a2/report.json"

# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The supply sources are the bump sites of signoff/meter_top.bumps.toml,
# which make bump-sites writes from the top's grid.

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
# A0's paced bench, run on the model and check package of revision A2.
# The revision leaves the refresh pacing and the sweep pointer as they are.
[[extra_bench]]
top       = "meter_paced_tb"
files     = ["build/a2/model/meter_model_pkg.sv", "build/a2/tb/meter_check_pkg.sv", "tests/bench/meter_paced_tb.sv"]
plusargs  = ["+test=paced_hold", "+test=sweep_window0", "+test=sweep_window3", "+test=idle_start"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Planted faults of the project's own checks
# -----------------------------------------------------------------------------
# The own checks are the same scripts as for revision A0, whose
# configuration plants their faults, and the partition's A1 configuration
# plants that of the base-layer comparison. The drop sum of A0 reads both
# levels' reports of A0, which exist once A0's runs have ended, so its fault
# is planted here, for a release.
[[fault]]
name    = "ir_over_share"
build   = "tclsh tests/faults/ir_over_share.tcl build/signoff/meter_top/report.json"
command = "make check-ir"
says    = "FAIL IR drop sum"
needs   = ["build/signoff/meter_partition/report.json", "build/signoff/meter_top/report.json"]
release = true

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

# -----------------------------------------------------------------------------
# Metal-only revision
# -----------------------------------------------------------------------------
# The top of revision A2 is A0's final top database, unchanged, with the
# partition of revision A2 in its place. Its final DEF is A0's own, which
# sign-off refuses as a start, so the start is A0's routed DEF before fill:
# it holds every placed cell, and the netlist, ports, clock tree, logic and
# each cell's place are compared with it.
[frozen]
start  = "build/meter_top/route/route.def"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top of revision A2 is A0's final top layout, copied unchanged; against A0's routed DEF only fill is new, and check-base-layers compares the merged stream with A0's"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
