# =============================================================================
# meter_partition.toml : sign-off configuration of one meter partition
# =============================================================================
include = "signoff/meter_partition.limits.toml"
design  = "designs/meter_partition.json"

[files]
synth = "build/meter_partition/synth/synth.v"
def   = "build/meter_partition/final/final.def"
gds   = "build/meter_partition/final/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/meter_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/meter_partition.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Port budgets of the partition
# -----------------------------------------------------------------------------
[[timing.port]]
name      = ["desc_*"]
input_ns  = [0.0, 0.320]

[[timing.port]]
name      = ["res_color", "res_meter", "res_port", "res_bytes"]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["res_valid", "cfg_ack"]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "rst_n"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = ["cfg_rdata"]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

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
files     = ["rtl/top/access_control.sv", "rtl/top/counter_unit.sv", "rtl/top/fanout_stage.sv",
             "rtl/top/meter_top.sv", "rtl/top/register_port.sv", "rtl/top/reset_distribution.sv",
             "model/meter_model_pkg.sv", "tb/meter_check_pkg.sv", "tests/bench/meter_paced_tb.sv"]
plusargs  = ["+test=paced_hold", "+test=sweep_window0", "+test=sweep_window3", "+test=idle_start"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "wire_bytes"
text   = ["total[15] ? 15'd0"]
reason = "wire bytes fall below zero only under the FCS removal of revision A1; revision A0 keeps the clamp because a metal-only revision cannot add it"

# The top's counter bank is simulated with the partition where the bench
# tests it in place.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Planted faults of the project's own checks
# -----------------------------------------------------------------------------
[[fault]]
name    = "slow_clock_leaf"
build   = "tclsh tests/faults/slow_clock_leaf.tcl build/meter_partition/final/final.spef && ${PYTHON_EXE:-python3} tests/faults/retie.py build/meter_partition/final/final.spef"
command = "make check-insertion-partition PARTITION_CHECK_SPEF=build/meter_partition/final/final.spef"
says    = "FAIL port_offset"
needs   = ["build/meter_partition/final/final.odb", "build/meter_partition/final/final.spef",
           "build/meter_partition/final/final.def"]

[[fault]]
name    = "slow_clock_leaf_slew"
build   = "tclsh tests/faults/slow_clock_leaf.tcl build/meter_partition/final/final.spef && ${PYTHON_EXE:-python3} tests/faults/retie.py build/meter_partition/final/final.spef"
command = "make check-clock-slew-partition PARTITION_CHECK_SPEF=build/meter_partition/final/final.spef"
says    = "FAIL slew clk"
needs   = ["build/meter_partition/final/final.odb", "build/meter_partition/final/final.spef",
           "build/meter_partition/final/final.def"]

[[fault]]
name    = "lost_clock_slew_limit"
build   = "tclsh tests/faults/lost_clock_slew_limit.tcl constraints/meter_partition.func.sdc"
command = "make check-clock-slew-partition PARTITION_CHECK_SPEF=build/meter_partition/final/final.spef"
says    = "no set_max_transition -clock_path"
needs   = ["build/meter_partition/final/final.odb", "build/meter_partition/final/final.spef",
           "build/meter_partition/final/final.def"]

[[fault]]
name    = "all_slvt"
build   = "tclsh tests/faults/all_slvt.tcl build/meter_partition/final/final.v"
command = "make check-vt-partition PARTITION_CHECK_NETLIST=build/meter_partition/final/final.v"
says    = "FAIL SLVT share"
needs   = ["build/meter_partition/final/final.v"]

[[fault]]
name    = "loose_outline"
build   = "tclsh tests/faults/loose_outline.tcl build/meter_partition/floorplan/floorplan.log"
command = "make check-utilization PARTITION_FLOORPLAN_LOG=build/meter_partition/floorplan/floorplan.log"
says    = "FAIL starting utilization"

[[fault]]
name    = "ungated_stage"
build   = "make fault-ungated-stage FAULT_DB=build/meter_partition/final/final.odb"
command = "make check-gated-share-partition PARTITION_CHECK_DB=build/meter_partition/final/final.odb"
says    = "FAIL gated share"
needs   = ["build/meter_partition/final/final.odb"]

[[fault]]
name    = "power_wrong_scope"
patch   = "tests/faults/power_wrong_scope.patch"
command = "make check-idle-power-partition"
says    = "FAIL activity annotates"
needs   = ["build/meter_partition/final/final.v", "build/meter_partition/final/final.spef"]

[[fault]]
name    = "lost_spares"
build   = "make fault-lost-spares FAULT_DB=build/meter_partition/final/final.odb"
command = "make check-spares-partition PARTITION_CHECK_DB=build/meter_partition/final/final.odb"
says    = "FAIL spare reach"
needs   = ["build/meter_partition/final/final.odb"]

[[fault]]
name    = "broken_chain"
build   = "tclsh tests/faults/broken_chain.tcl build/meter_partition/final/final.v"
command = "make check-scan-partition PARTITION_CHECK_NETLIST=build/meter_partition/final/final.v"
says    = "SCAN SHIFT FAIL"
needs   = ["build/meter_partition/final/final.v"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The parser reads only the three type fields (bytes 12, 13, 16, 17, 20 and
# 21) of the 32 header bytes.
[[allow]]
what   = "unread_input"
reason = "header bytes outside the VLAN, QinQ and PPPoE type fields carry nothing that the wire byte count needs"
names  = [
  "desc_header[0]", "desc_header[1]", "desc_header[2]", "desc_header[3]", "desc_header[4]", "desc_header[5]",
  "desc_header[6]", "desc_header[7]", "desc_header[8]", "desc_header[9]", "desc_header[10]", "desc_header[11]",
  "desc_header[12]", "desc_header[13]", "desc_header[14]", "desc_header[15]", "desc_header[16]", "desc_header[17]",
  "desc_header[18]", "desc_header[19]", "desc_header[20]", "desc_header[21]", "desc_header[22]", "desc_header[23]",
  "desc_header[24]", "desc_header[25]", "desc_header[26]", "desc_header[27]", "desc_header[28]", "desc_header[29]",
  "desc_header[30]", "desc_header[31]", "desc_header[32]", "desc_header[33]", "desc_header[34]", "desc_header[35]",
  "desc_header[36]", "desc_header[37]", "desc_header[38]", "desc_header[39]", "desc_header[40]", "desc_header[41]",
  "desc_header[42]", "desc_header[43]", "desc_header[44]", "desc_header[45]", "desc_header[46]", "desc_header[47]",
  "desc_header[48]", "desc_header[49]", "desc_header[50]", "desc_header[51]", "desc_header[52]", "desc_header[53]",
  "desc_header[54]", "desc_header[55]", "desc_header[56]", "desc_header[57]", "desc_header[58]", "desc_header[59]",
  "desc_header[60]", "desc_header[61]", "desc_header[62]", "desc_header[63]", "desc_header[64]", "desc_header[65]",
  "desc_header[66]", "desc_header[67]", "desc_header[68]", "desc_header[69]", "desc_header[70]", "desc_header[71]",
  "desc_header[72]", "desc_header[73]", "desc_header[74]", "desc_header[75]", "desc_header[76]", "desc_header[77]",
  "desc_header[78]", "desc_header[79]", "desc_header[80]", "desc_header[81]", "desc_header[82]", "desc_header[83]",
  "desc_header[84]", "desc_header[85]", "desc_header[86]", "desc_header[87]", "desc_header[88]", "desc_header[89]",
  "desc_header[90]", "desc_header[91]", "desc_header[92]", "desc_header[93]", "desc_header[94]", "desc_header[95]",
  "desc_header[112]", "desc_header[113]", "desc_header[114]", "desc_header[115]", "desc_header[116]", "desc_header[117]",
  "desc_header[118]", "desc_header[119]", "desc_header[120]", "desc_header[121]", "desc_header[122]", "desc_header[123]",
  "desc_header[124]", "desc_header[125]", "desc_header[126]", "desc_header[127]", "desc_header[144]", "desc_header[145]",
  "desc_header[146]", "desc_header[147]", "desc_header[148]", "desc_header[149]", "desc_header[150]", "desc_header[151]",
  "desc_header[152]", "desc_header[153]", "desc_header[154]", "desc_header[155]", "desc_header[156]", "desc_header[157]",
  "desc_header[158]", "desc_header[159]", "desc_header[176]", "desc_header[177]", "desc_header[178]", "desc_header[179]",
  "desc_header[180]", "desc_header[181]", "desc_header[182]", "desc_header[183]", "desc_header[184]", "desc_header[185]",
  "desc_header[186]", "desc_header[187]", "desc_header[188]", "desc_header[189]", "desc_header[190]", "desc_header[191]",
  "desc_header[192]", "desc_header[193]", "desc_header[194]", "desc_header[195]", "desc_header[196]", "desc_header[197]",
  "desc_header[198]", "desc_header[199]", "desc_header[200]", "desc_header[201]", "desc_header[202]", "desc_header[203]",
  "desc_header[204]", "desc_header[205]", "desc_header[206]", "desc_header[207]", "desc_header[208]", "desc_header[209]",
  "desc_header[210]", "desc_header[211]", "desc_header[212]", "desc_header[213]", "desc_header[214]", "desc_header[215]",
  "desc_header[216]", "desc_header[217]", "desc_header[218]", "desc_header[219]", "desc_header[220]", "desc_header[221]",
  "desc_header[222]", "desc_header[223]", "desc_header[224]", "desc_header[225]", "desc_header[226]", "desc_header[227]",
  "desc_header[228]", "desc_header[229]", "desc_header[230]", "desc_header[231]", "desc_header[232]", "desc_header[233]",
  "desc_header[234]", "desc_header[235]", "desc_header[236]", "desc_header[237]", "desc_header[238]", "desc_header[239]",
  "desc_header[240]", "desc_header[241]", "desc_header[242]", "desc_header[243]", "desc_header[244]", "desc_header[245]",
  "desc_header[246]", "desc_header[247]", "desc_header[248]", "desc_header[249]", "desc_header[250]", "desc_header[251]",
  "desc_header[252]", "desc_header[253]", "desc_header[254]", "desc_header[255]",
]
