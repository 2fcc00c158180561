# =============================================================================
# meter_top.toml : sign-off configuration of the meter top level
# =============================================================================
include = ["signoff/meter_top.limits.toml", "signoff/meter_top.bumps.toml"]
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
# The locked bench predicts the sweep pointer as release 1.0 moved it, so
# its RATE writes no longer meet the paced pointer, and its long sweep window
# leaves partition 0 out. This bench aims RATE writes at the paced pointer
# with 0, 1 and 4 refreshes due, runs the window in all four partitions, a
# second time with every free cycle at a slot 3 modulo 8, and places frames
# around the first refreshes after reset.
[[extra_bench]]
top       = "meter_paced_tb"
files     = ["model/meter_model_pkg.sv", "tb/meter_check_pkg.sv", "tests/bench/meter_paced_tb.sv"]
plusargs  = ["+test=paced_hold", "+test=sweep_window0", "+test=sweep_window3", "+test=idle_start"]
timescale = "1ns/1ps"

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
build   = "tclsh tests/faults/heavy_wires.tcl build/meter_partition/final/final.spef && ${PYTHON_EXE:-python3} tests/faults/retie.py build/meter_partition/final/final.spef"
command = """make check-flat-timing FLAT_MODES=func \
  PARTITION_CHECK_NETLIST=build/meter_partition/final/final.v PARTITION_FLAT_SPEF=build/meter_partition/final/final.spef \
  TOP_CHECK_NETLIST=build/meter_top/final/final.v TOP_FLAT_SPEF=build/meter_top/final/final.spef"""
says    = "FAIL flat setup"
needs   = ["build/meter_partition/final/final.v", "build/meter_partition/final/final.spef",
           "build/meter_partition/final/final.def", "build/meter_top/final/final.v",
           "build/meter_top/final/final.spef", "build/meter_top/final/final.def"]

[[fault]]
name    = "slow_clock_leaf_flat"
build   = "tclsh tests/faults/slow_clock_leaf.tcl build/meter_partition/final/final.spef && ${PYTHON_EXE:-python3} tests/faults/retie.py build/meter_partition/final/final.spef"
command = """make check-insertion-top \
  PARTITION_CHECK_NETLIST=build/meter_partition/final/final.v PARTITION_FLAT_SPEF=build/meter_partition/final/final.spef \
  TOP_CHECK_NETLIST=build/meter_top/final/final.v TOP_FLAT_SPEF=build/meter_top/final/final.spef"""
says    = "FAIL port_offset u_partition0"
needs   = ["build/meter_partition/final/final.v", "build/meter_partition/final/final.spef",
           "build/meter_partition/final/final.def", "build/meter_top/final/final.v",
           "build/meter_top/final/final.spef", "build/meter_top/final/final.def"]

[[fault]]
name    = "scan_enable_step_left_out"
build   = "make fault-scan-enable FAULT_TOP=build/meter_top"
command = "make check-scan-enable TOP_CHECK_DB=build/meter_top/final/final.odb TOP_CHECK_SPEF=build/meter_top/final/final.spef"
says    = "SCAN ENABLE FAIL"
needs   = ["build/meter_top/cts/cts.odb", "build/meter_top/final/final.odb", "build/meter_top/final/final.spef",
           "build/meter_top/final/final.def"]

[[fault]]
name    = "logic_in_scan_enable"
build   = "make fault-logic-in-scan-enable FAULT_DB=build/meter_top/final/final.odb"
command = "make check-scan-enable TOP_CHECK_DB=build/meter_top/final/final.odb TOP_CHECK_SPEF=build/meter_top/final/final.spef"
says    = "which is neither a buffer, an inverter nor a scan enable pin"
needs   = ["build/meter_top/final/final.odb", "build/meter_top/final/final.spef", "build/meter_top/final/final.def"]

[[fault]]
name    = "stale_partition_extraction"
build   = "${PYTHON_EXE:-python3} tests/faults/relaid_partition.py build/meter_partition/final/final.def"
command = """make check-flat-timing FLAT_MODES=func CHECK_CORNERS=slow \
  PARTITION_CHECK_NETLIST=build/meter_partition/final/final.v \
  TOP_CHECK_NETLIST=build/meter_top/final/final.v TOP_FLAT_SPEF=build/meter_top/final/final.spef"""
says    = "is not of the layout judged"
needs   = ["build/meter_partition/final/final.v", "build/meter_partition/final/final.def",
           "build/signoff/meter_partition/parasitics/SS.spef", "build/meter_top/final/final.v",
           "build/meter_top/final/final.spef", "build/meter_top/final/final.def"]

[[fault]]
name    = "changed_partition"
build   = "${PYTHON_EXE:-python3} tests/faults/moved_cell.py build/meter_partition_a2/final/final.gds build/meter_partition_a2/final/final.gds"
command = "make check-rebuilt REBUILT_DIGESTS=checks/release_1_4.digests"
says    = "REBUILT FAIL"
needs   = ["build/meter_partition/final/final.def", "build/meter_partition/final/final.gds",
           "build/meter_partition_a1/final/final.def", "build/meter_partition_a1/final/final.gds",
           "build/meter_partition_a2/final/final.def", "build/meter_partition_a2/final/final.gds",
           "build/meter_top/final/final.def", "build/meter_top/final/final.gds",
           "build/meter_top_a1/final/final.def", "build/meter_top_a1/final/final.gds",
           "build/meter_top_a2/final/final.def", "build/meter_top_a2/final/final.gds"]

[[fault]]
name    = "changed_top"
build   = "${PYTHON_EXE:-python3} tests/faults/moved_cell.py build/meter_top_a1/final/final.gds build/meter_top_a1/final/final.gds"
command = "make check-rebuilt REBUILT_DIGESTS=checks/release_1_4.digests"
says    = "FAIL meter_top_a1"
needs   = ["build/meter_partition/final/final.def", "build/meter_partition/final/final.gds",
           "build/meter_partition_a1/final/final.def", "build/meter_partition_a1/final/final.gds",
           "build/meter_partition_a2/final/final.def", "build/meter_partition_a2/final/final.gds",
           "build/meter_top/final/final.def", "build/meter_top/final/final.gds",
           "build/meter_top_a1/final/final.def", "build/meter_top_a1/final/final.gds",
           "build/meter_top_a2/final/final.def", "build/meter_top_a2/final/final.gds"]

[[fault]]
name    = "moved_bump_site"
build   = "sed -i '0,/M9\", [0-9.]*, /s//M9\", 0.00, /' signoff/meter_top.bumps.toml"
command = "make check-bump-sites"
says    = "BUMP SITES FAIL"
needs   = ["build/meter_top/pdn/pdn.odb"]

# The drop sum's fault is planted by revision A1's top configuration, since
# it reads this level's report, which its own run removes as it starts.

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
