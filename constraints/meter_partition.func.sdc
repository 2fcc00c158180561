# =============================================================================
# meter_partition.func.sdc : partition constraints in function
# =============================================================================
set constraints [file dirname [info script]]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 769 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# scan_en is tied low in function: the clock gates follow their enables and
# every scan flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports and variation
# -----------------------------------------------------------------------------
# The top's scan ports are on its north edge, up to 450 um from a
# partition's east edge. The top keeps its own 250 ps budget there and
# about 200 ps for the buffered wire, so a chain takes 450 ps outside.
set scan_budget 450
source [file join $constraints meter_partition.ports.sdc]
source [file join $constraints derates.sdc]
