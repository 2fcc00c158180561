# =============================================================================
# meter_top_a2.toml : sign-off of the top level, revision A2
# =============================================================================
include = "signoff/meter_top.limits.toml"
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
# Power
# -----------------------------------------------------------------------------
# Bumps stand on a 40 um pitch in columns at x = 28, 68 and 108 um and rows
# from y = 26.665 um, VDD and VSS alternating along rows and columns. Each
# 16 um pad lands on the M9 straps of its net under it, given here as three
# points a strap, 5 um apart.
[power]
sources.VDD = [
  ["M9", 22.08, 21.66], ["M9", 22.08, 26.66], ["M9", 22.08, 31.66], ["M9", 27.28, 21.66], ["M9", 27.28, 26.66], ["M9", 27.28, 31.66], ["M9", 32.48, 21.66], ["M9", 32.48, 26.66], ["M9", 32.48, 31.66],
  ["M9", 105.28, 21.66], ["M9", 105.28, 26.66], ["M9", 105.28, 31.66], ["M9", 110.48, 21.66], ["M9", 110.48, 26.66], ["M9", 110.48, 31.66],
  ["M9", 63.68, 61.66], ["M9", 63.68, 66.66], ["M9", 63.68, 71.66], ["M9", 68.88, 61.66], ["M9", 68.88, 66.66], ["M9", 68.88, 71.66], ["M9", 74.08, 61.66], ["M9", 74.08, 66.66], ["M9", 74.08, 71.66],
  ["M9", 22.08, 101.66], ["M9", 22.08, 106.66], ["M9", 22.08, 111.66], ["M9", 27.28, 101.66], ["M9", 27.28, 106.66], ["M9", 27.28, 111.66], ["M9", 32.48, 101.66], ["M9", 32.48, 106.66], ["M9", 32.48, 111.66],
  ["M9", 105.28, 101.66], ["M9", 105.28, 106.66], ["M9", 105.28, 111.66], ["M9", 110.48, 101.66], ["M9", 110.48, 106.66], ["M9", 110.48, 111.66],
  ["M9", 63.68, 141.66], ["M9", 63.68, 146.66], ["M9", 63.68, 151.66], ["M9", 68.88, 141.66], ["M9", 68.88, 146.66], ["M9", 68.88, 151.66], ["M9", 74.08, 141.66], ["M9", 74.08, 146.66], ["M9", 74.08, 151.66],
  ["M9", 22.08, 181.66], ["M9", 22.08, 186.66], ["M9", 22.08, 191.66], ["M9", 27.28, 181.66], ["M9", 27.28, 186.66], ["M9", 27.28, 191.66], ["M9", 32.48, 181.66], ["M9", 32.48, 186.66], ["M9", 32.48, 191.66],
  ["M9", 105.28, 181.66], ["M9", 105.28, 186.66], ["M9", 105.28, 191.66], ["M9", 110.48, 181.66], ["M9", 110.48, 186.66], ["M9", 110.48, 191.66],
  ["M9", 63.68, 221.66], ["M9", 63.68, 226.66], ["M9", 63.68, 231.66], ["M9", 68.88, 221.66], ["M9", 68.88, 226.66], ["M9", 68.88, 231.66], ["M9", 74.08, 221.66], ["M9", 74.08, 226.66], ["M9", 74.08, 231.66],
  ["M9", 22.08, 261.67], ["M9", 22.08, 266.67], ["M9", 22.08, 271.67], ["M9", 27.28, 261.67], ["M9", 27.28, 266.67], ["M9", 27.28, 271.67], ["M9", 32.48, 261.67], ["M9", 32.48, 266.67], ["M9", 32.48, 271.67],
  ["M9", 105.28, 261.67], ["M9", 105.28, 266.67], ["M9", 105.28, 271.67], ["M9", 110.48, 261.67], ["M9", 110.48, 266.67], ["M9", 110.48, 271.67],
  ["M9", 63.68, 301.67], ["M9", 63.68, 306.67], ["M9", 63.68, 311.67], ["M9", 68.88, 301.67], ["M9", 68.88, 306.67], ["M9", 68.88, 311.67], ["M9", 74.08, 301.67], ["M9", 74.08, 306.67], ["M9", 74.08, 311.67],
  ["M9", 22.08, 341.67], ["M9", 22.08, 346.67], ["M9", 22.08, 351.67], ["M9", 27.28, 341.67], ["M9", 27.28, 346.67], ["M9", 27.28, 351.67], ["M9", 32.48, 341.67], ["M9", 32.48, 346.67], ["M9", 32.48, 351.67],
  ["M9", 105.28, 341.67], ["M9", 105.28, 346.67], ["M9", 105.28, 351.67], ["M9", 110.48, 341.67], ["M9", 110.48, 346.67], ["M9", 110.48, 351.67],
  ["M9", 63.68, 381.67], ["M9", 63.68, 386.67], ["M9", 63.68, 391.67], ["M9", 68.88, 381.67], ["M9", 68.88, 386.67], ["M9", 68.88, 391.67], ["M9", 74.08, 381.67], ["M9", 74.08, 386.67], ["M9", 74.08, 391.67],
  ["M9", 22.08, 421.67], ["M9", 22.08, 426.67], ["M9", 22.08, 431.67], ["M9", 27.28, 421.67], ["M9", 27.28, 426.67], ["M9", 27.28, 431.67], ["M9", 32.48, 421.67], ["M9", 32.48, 426.67], ["M9", 32.48, 431.67],
  ["M9", 105.28, 421.67], ["M9", 105.28, 426.67], ["M9", 105.28, 431.67], ["M9", 110.48, 421.67], ["M9", 110.48, 426.67], ["M9", 110.48, 431.67],
]
sources.VSS = [
  ["M9", 61.08, 21.66], ["M9", 61.08, 26.66], ["M9", 61.08, 31.66], ["M9", 66.28, 21.66], ["M9", 66.28, 26.66], ["M9", 66.28, 31.66], ["M9", 71.48, 21.66], ["M9", 71.48, 26.66], ["M9", 71.48, 31.66],
  ["M9", 24.68, 61.66], ["M9", 24.68, 66.66], ["M9", 24.68, 71.66], ["M9", 29.88, 61.66], ["M9", 29.88, 66.66], ["M9", 29.88, 71.66], ["M9", 35.08, 61.66], ["M9", 35.08, 66.66], ["M9", 35.08, 71.66],
  ["M9", 102.68, 61.66], ["M9", 102.68, 66.66], ["M9", 102.68, 71.66], ["M9", 107.88, 61.66], ["M9", 107.88, 66.66], ["M9", 107.88, 71.66], ["M9", 113.08, 61.66], ["M9", 113.08, 66.66], ["M9", 113.08, 71.66],
  ["M9", 61.08, 101.66], ["M9", 61.08, 106.66], ["M9", 61.08, 111.66], ["M9", 66.28, 101.66], ["M9", 66.28, 106.66], ["M9", 66.28, 111.66], ["M9", 71.48, 101.66], ["M9", 71.48, 106.66], ["M9", 71.48, 111.66],
  ["M9", 24.68, 141.66], ["M9", 24.68, 146.66], ["M9", 24.68, 151.66], ["M9", 29.88, 141.66], ["M9", 29.88, 146.66], ["M9", 29.88, 151.66], ["M9", 35.08, 141.66], ["M9", 35.08, 146.66], ["M9", 35.08, 151.66],
  ["M9", 102.68, 141.66], ["M9", 102.68, 146.66], ["M9", 102.68, 151.66], ["M9", 107.88, 141.66], ["M9", 107.88, 146.66], ["M9", 107.88, 151.66], ["M9", 113.08, 141.66], ["M9", 113.08, 146.66], ["M9", 113.08, 151.66],
  ["M9", 61.08, 181.66], ["M9", 61.08, 186.66], ["M9", 61.08, 191.66], ["M9", 66.28, 181.66], ["M9", 66.28, 186.66], ["M9", 66.28, 191.66], ["M9", 71.48, 181.66], ["M9", 71.48, 186.66], ["M9", 71.48, 191.66],
  ["M9", 24.68, 221.66], ["M9", 24.68, 226.66], ["M9", 24.68, 231.66], ["M9", 29.88, 221.66], ["M9", 29.88, 226.66], ["M9", 29.88, 231.66], ["M9", 35.08, 221.66], ["M9", 35.08, 226.66], ["M9", 35.08, 231.66],
  ["M9", 102.68, 221.66], ["M9", 102.68, 226.66], ["M9", 102.68, 231.66], ["M9", 107.88, 221.66], ["M9", 107.88, 226.66], ["M9", 107.88, 231.66], ["M9", 113.08, 221.66], ["M9", 113.08, 226.66], ["M9", 113.08, 231.66],
  ["M9", 61.08, 261.67], ["M9", 61.08, 266.67], ["M9", 61.08, 271.67], ["M9", 66.28, 261.67], ["M9", 66.28, 266.67], ["M9", 66.28, 271.67], ["M9", 71.48, 261.67], ["M9", 71.48, 266.67], ["M9", 71.48, 271.67],
  ["M9", 24.68, 301.67], ["M9", 24.68, 306.67], ["M9", 24.68, 311.67], ["M9", 29.88, 301.67], ["M9", 29.88, 306.67], ["M9", 29.88, 311.67], ["M9", 35.08, 301.67], ["M9", 35.08, 306.67], ["M9", 35.08, 311.67],
  ["M9", 102.68, 301.67], ["M9", 102.68, 306.67], ["M9", 102.68, 311.67], ["M9", 107.88, 301.67], ["M9", 107.88, 306.67], ["M9", 107.88, 311.67], ["M9", 113.08, 301.67], ["M9", 113.08, 306.67], ["M9", 113.08, 311.67],
  ["M9", 61.08, 341.67], ["M9", 61.08, 346.67], ["M9", 61.08, 351.67], ["M9", 66.28, 341.67], ["M9", 66.28, 346.67], ["M9", 66.28, 351.67], ["M9", 71.48, 341.67], ["M9", 71.48, 346.67], ["M9", 71.48, 351.67],
  ["M9", 24.68, 381.67], ["M9", 24.68, 386.67], ["M9", 24.68, 391.67], ["M9", 29.88, 381.67], ["M9", 29.88, 386.67], ["M9", 29.88, 391.67], ["M9", 35.08, 381.67], ["M9", 35.08, 386.67], ["M9", 35.08, 391.67],
  ["M9", 102.68, 381.67], ["M9", 102.68, 386.67], ["M9", 102.68, 391.67], ["M9", 107.88, 381.67], ["M9", 107.88, 386.67], ["M9", 107.88, 391.67], ["M9", 113.08, 381.67], ["M9", 113.08, 386.67], ["M9", 113.08, 391.67],
  ["M9", 61.08, 421.67], ["M9", 61.08, 426.67], ["M9", 61.08, 431.67], ["M9", 66.28, 421.67], ["M9", 66.28, 426.67], ["M9", 66.28, 431.67], ["M9", 71.48, 421.67], ["M9", 71.48, 426.67], ["M9", 71.48, 431.67],
]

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
# partition of revision A2 in its place. A1's final top layout is that same
# DEF, so the start is A1's final top netlist, against which the netlist,
# ports, clock tree and logic are compared.
[frozen]
start  = "build/meter_top_a1/final/final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top of revision A2 is A1's final top layout, copied unchanged; its placement and base layers are that DEF itself, and check-base-layers compares the merged stream with A0's"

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
