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
name      = ["res_*"]
output_ns = [0.0, 0.250]

[[timing.port]]
name      = ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "rst_n"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = ["cfg_ack", "cfg_rdata"]
output_ns = [0.0, 0.250]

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
load_ff   = 3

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
