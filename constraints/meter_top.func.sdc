# =============================================================================
# meter_top.func.sdc : top-level constraints in function
# =============================================================================
set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk     -period 769  [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]
set_max_transition 60 -clock_path [get_clocks {clk reg_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# scan_en is tied low in function: the clock gates follow their enables and
# every scan flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports, crossings and variation
# -----------------------------------------------------------------------------
set scan_budget   250
set clk_bound     769
set reg_clk_bound 5000
source [file join $constraints meter_top.ports.sdc]
source [file join $constraints derates.sdc]
