# =============================================================================
# global_place.tcl : global placement and scan stitching
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/../scan/scan.odb
source $flow_dir/liberty.tcl
source $flow_dir/read_constraints.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# First placement, to stitch the chains by location
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $flow_dir/scan_stitch.tcl

# Placement again with the chains in
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# Clock gates by sink cluster, memory gates beside their pins
if {[info exists ::env(SPLIT_CLOCK_GATES)] && $::env(SPLIT_CLOCK_GATES)} {
  source $flow_dir/clock_gate_clones.tcl
  source $flow_dir/memory_clocks.tcl
  place_memory_gates fake*
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
source $flow_dir/design_checks.tcl

write_db      $::env(RESULTS_DIR)/global_place.odb
write_def     $::env(RESULTS_DIR)/global_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/global_place.v
