# =============================================================================
# meter_top.ports.sdc : top port budgets, crossings, drivers and loads
# =============================================================================

# -----------------------------------------------------------------------------
# Electrical
# -----------------------------------------------------------------------------
# Each output drives a neighbour's input buffer about 20 um away.
set_load 4 [all_outputs]

# Timing views are written without drivers (writing_timing_views = 1),
# because the view writer counts the clock port's driver into every arc.
if {![info exists writing_timing_views] || !$writing_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk: descriptors (west edge) and results (east edge)
# -----------------------------------------------------------------------------
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 300 [get_ports desc*]
set_input_delay  {*}$outside -min 0   [get_ports desc*]
set_output_delay {*}$outside -max 420 [get_ports res*]
set_output_delay {*}$outside -min 0   [get_ports res*]

# -----------------------------------------------------------------------------
# reg_clk: register port (north edge)
# -----------------------------------------------------------------------------
set register_side [at_mean_arrival reg_clk]
set_input_delay  {*}$register_side -max 2000 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay  {*}$register_side -min 0    [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay {*}$register_side -max 2000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_side -min 0    [get_ports {reg_ack reg_rdata}]

# -----------------------------------------------------------------------------
# Scan chains (north edge)
# -----------------------------------------------------------------------------
# Chains 0 to 37 hold clk registers and chains 38 and 39 reg_clk registers.
# The scan flops keep their setup check on the scan input with scan_en low,
# so the chain ports are timed in function too, with the mode's budget.
set clk_scan_in   {}
set clk_scan_out  {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend clk_scan_in  scan_in\[$chain\]
  lappend clk_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$outside -max $scan_budget [get_ports $clk_scan_in]
set_input_delay  {*}$outside -min 0            [get_ports $clk_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0            [get_ports $clk_scan_out]

set_input_delay  {*}$register_side -max $scan_budget [get_ports {scan_in[38] scan_in[39]}]
set_input_delay  {*}$register_side -min 0            [get_ports {scan_in[38] scan_in[39]}]
set_output_delay {*}$register_side -max $scan_budget [get_ports {scan_out[38] scan_out[39]}]
set_output_delay {*}$register_side -min 0            [get_ports {scan_out[38] scan_out[39]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and reg_rst_n are sampled only by the two-flop reset synchronizers,
# so their arrival is bounded to one period of the clock that samples them,
# and hold, which a metastable first stage makes meaningless, is not checked.
# The zero input delay only names the sampling clock, so that the first
# stages are constrained endpoints, and the maximum delay below replaces it.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $clk_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_bound -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# -----------------------------------------------------------------------------
# The request and acknowledge levels cross through two-flop synchronizers,
# and address, write data and read data are held until the synchronized
# level that qualifies them arrives two edges later. One clk period bounds
# every crossing path so that held data settles before that level, and hold
# is not checked between the asynchronous clocks.
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
