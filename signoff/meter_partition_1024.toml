# =============================================================================
# meter_partition_1024.toml : sign-off of the 1,024-meter partition
# =============================================================================
include = "signoff/meter_partition_1024.limits.toml"
design  = "designs/meter_partition_1024.json"

[files]
synth = "build/meter_partition_1024/synth/synth.v"
def   = "build/meter_partition_1024/final/final.def"
gds   = "build/meter_partition_1024/final/final.gds"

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
# The paced bench with the derivative's patch: RATE writes aimed at the
# paced pointer, the sweep window in all four partitions and frames around
# the first refreshes after reset.
[[extra_bench]]
top       = "meter_paced_tb"
files     = ["build/d1024/rtl/top/access_control.sv", "build/d1024/rtl/top/counter_unit.sv",
             "build/d1024/rtl/top/fanout_stage.sv", "build/d1024/rtl/top/meter_top.sv",
             "build/d1024/rtl/top/register_port.sv", "build/d1024/rtl/top/reset_distribution.sv",
             "build/d1024/model/meter_model_pkg.sv", "build/d1024/tb/meter_check_pkg.sv",
             "build/d1024/tests/bench/meter_paced_tb.sv"]
plusargs  = ["+test=paced_hold", "+test=sweep_window0", "+test=sweep_window3", "+test=idle_start"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
# The top's counter bank is simulated with the partition where the bench
# tests it in place.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# The bench must catch a state read select that drops meter[9], the
# shortest tick left at 8, the RATE hold removed, a sweep pointer that
# wraps at 512 and a window compare five ahead that drops meter[9].
[[fault]]
name  = "bank_select_without_bit_9"
patch = "tests/faults/d1024_bank_select.patch"
fails = "bench"

[[fault]]
name  = "shortest_tick_8"
patch = "tests/faults/d1024_tick_min_8.patch"
fails = "bench"

[[fault]]
name  = "rate_hold_removed"
patch = "tests/faults/d1024_rate_hold.patch"
fails = "bench"

[[fault]]
name  = "pointer_wraps_at_512"
patch = "tests/faults/d1024_pointer_512.patch"
fails = "bench"

[[fault]]
name  = "window_compare_without_bit_9"
patch = "tests/faults/d1024_window_compare.patch"
fails = "bench"

# The own checks tie the flow's parasitics to the DEF that they judge by
# the final stage's tie record, not by dates: a DEF laid again after the
# extraction must fail them.
[[fault]]
name    = "older_flow_extraction"
build   = "${PYTHON_EXE:-python3} tests/faults/relaid_partition.py build/meter_partition_1024/final/final.def"
command = "make check-1024-insertion-partition CHECK_CORNERS=slow"
says    = "is not of the layout judged"
needs   = ["build/meter_partition_1024/final/final.odb", "build/meter_partition_1024/final/final.def",
           "build/meter_partition_1024/final/final.spef", "build/meter_partition_1024/final/final.tie.sha256"]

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
