# =============================================================================
# meter_partition.ports.sdc : partition port budgets, drivers and loads
# =============================================================================

# -----------------------------------------------------------------------------
# Electrical
# -----------------------------------------------------------------------------
# Each output drives one top-level register or buffer about 15 um away.
set_load 3 [all_outputs]

# Inputs are driven by the top's port and fan-out buffers. Timing views are
# written without drivers (writing_timing_views = 1), because the view
# writer counts the clock port's driver into every arc.
if {![info exists writing_timing_views] || !$writing_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Descriptors (west edge)
# -----------------------------------------------------------------------------
# The top's 300 ps, plus 20 ps for its input buffer and the 2 um wire from
# the west edge
set_input_delay {*}$outside -max 320 [get_ports desc_*]
set_input_delay {*}$outside -min 0   [get_ports desc_*]

# -----------------------------------------------------------------------------
# Results (east edge)
# -----------------------------------------------------------------------------
# 250 ps is left to the top's result registers in the east strip, for 100 ps
# of skew across the hierarchy, 80 of wire and buffer, 40 of setup and 30 of
# margin.
set_output_delay {*}$outside -max 250 [get_ports res_*]
set_output_delay {*}$outside -min 0   [get_ports res_*]

# res_valid also enables the clock gate of the top's result fields, whose
# enable must settle 60 ps ahead of the gate's clock, and that clock runs
# 85 ps ahead of the registers' mean behind the gate: with 15 ps for the OR
# of the enable, the top takes 340 ps.
set_output_delay {*}$outside -max 340 [get_ports res_valid]

# -----------------------------------------------------------------------------
# Configuration and reset (east edge)
# -----------------------------------------------------------------------------
# The top's fan-out and reset distribution registers in the east strip take
# 250 ps, for 60 ps of clock to output, 90 of wire and buffer and 100 of skew
# across the hierarchy. The acknowledge and read data go back to the same
# strip with the same share.
set_input_delay  {*}$outside -max 250 [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata rst_n}]
set_output_delay {*}$outside -max 250 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_ack cfg_rdata}]

# cfg_ack also enables the clock gate of the fan-out's read data, with the
# same share as res_valid.
set_output_delay {*}$outside -max 340 [get_ports cfg_ack]

# -----------------------------------------------------------------------------
# Scan chains (east edge)
# -----------------------------------------------------------------------------
# The scan flops keep their setup check on the scan input with scan_en low,
# so the chain ports are timed in function too, with the mode's budget.
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay  {*}$outside -min 0            [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0            [get_ports scan_out]
