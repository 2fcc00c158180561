# =============================================================================
# meter_partition.shift.sdc : partition constraints in scan shift
# =============================================================================
set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# scan_en is held high for the whole shift: the clock gates are forced open
# and every scan flop loads from its chain neighbour.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports and variation
# -----------------------------------------------------------------------------
# The tester drives and samples the chains at 30% of the shift period at the
# top's scan ports, and the top's wire to them takes about 200 ps more.
set scan_budget 3200
source [file join $constraints meter_partition.ports.sdc]
source [file join $constraints derates.sdc]
