# =============================================================================
# meter_top.shift.sdc : top-level constraints in scan shift
# =============================================================================
set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester shifts both domains at 100 MHz. Their chains are kept apart,
# so the clocks stay unrelated in this mode as well.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]
set_max_transition 60 -clock_path [get_clocks {clk reg_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# scan_en is held high for the whole shift: the clock gates are forced open
# and every scan flop loads from its chain neighbour.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports, crossings and variation
# -----------------------------------------------------------------------------
# The tester drives and samples the chains at 30% of the shift period.
set scan_budget   3000
set clk_bound     10000
set reg_clk_bound 10000
source [file join $constraints meter_top.ports.sdc]
source [file join $constraints derates.sdc]
