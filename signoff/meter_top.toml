# =============================================================================
# meter_top.toml : sign-off configuration of the meter top level
# =============================================================================
include = "signoff/meter_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/meter_top/synth/synth.v"
def   = "build/meter_top/final/final.def"
gds   = "build/meter_top/final/final.gds"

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
lef  = "build/meter_partition/views/meter_partition.lef"
gds  = "build/meter_partition/final/final.gds"
lib  = { slow = "build/meter_partition/views/meter_partition_slow.lib", fast = "build/meter_partition/views/meter_partition_fast.lib", typical = "build/meter_partition/views/meter_partition_typical.lib" }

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
[[coverage.exclude]]
module = "wire_bytes"
text   = ["total[15] ? 15'd0"]
reason = "wire bytes fall below zero only under the FCS removal of revision A1; revision A0 keeps the clamp because a metal-only revision cannot add it"

# -----------------------------------------------------------------------------
# Planted faults of the project's own checks
# -----------------------------------------------------------------------------
[[fault]]
name    = "moved_partition"
build   = "make fault-moved-partition FAULT_DB=build/meter_top/final/final.odb"
command = "make check-channels TOP_CHECK_DB=build/meter_top/final/final.odb"
says    = "CHANNELS FAIL"
needs   = ["build/meter_top/final/final.odb"]

[[fault]]
name    = "heavy_wires"
build   = "tclsh tests/faults/heavy_wires.tcl build/meter_partition/final/final.spef"
command = """make check-flat-timing FLAT_MODES=func \
  PARTITION_CHECK_NETLIST=build/meter_partition/final/final.v PARTITION_FLAT_SPEF=build/meter_partition/final/final.spef \
  TOP_CHECK_NETLIST=build/meter_top/final/final.v TOP_FLAT_SPEF=build/meter_top/final/final.spef"""
says    = "FAIL flat setup"
needs   = ["build/meter_partition/final/final.v", "build/meter_partition/final/final.spef",
           "build/meter_top/final/final.v", "build/meter_top/final/final.spef"]

# Reads both levels' sign-off reports, which exist only after a whole run of
# each level, so it runs with release alone.
[[fault]]
name    = "ir_over_share"
build   = "tclsh tests/faults/ir_over_share.tcl build/signoff/meter_top/report.json"
command = "make check-ir"
says    = "FAIL IR drop sum"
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
