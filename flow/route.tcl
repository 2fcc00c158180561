# =============================================================================
# route.tcl : global route, repair, detailed route
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/../cts/cts.odb
source $flow_dir/liberty.tcl
source $flow_dir/read_constraints.tcl
source $flow_dir/detail_route.tcl

# Port budgets follow the tree: the constraints are read again, with the
# tree built, once the names are checked.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
if {[info exists ::env(ENDPOINT_MARGINS)]} {
  source $flow_dir/endpoint_margins.tcl
}

set reports $::env(RESULTS_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
# A partition keeps its logic as synthesized, since revision A1's patch
# finds the nets that it moves by their function.
set setup_repair_args {}
if {[info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP)} {
  lappend setup_repair_args -skip_pin_swap
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_repair_args
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_repair_args
if {[info exists ::env(SCAN_ENABLE_SLEW)]} {
  set scan_estimate -global_routing
  source $flow_dir/scan_enable.tcl
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >  $reports/global_route.rpt
report_tns         -max -digits 1 >> $reports/global_route.rpt
report_worst_slack -min -digits 1 >> $reports/global_route.rpt
report_tns         -min -digits 1 >> $reports/global_route.rpt
write_db $reports/global_route.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detail_route $reports/route_drc.rpt

# The kit has no antenna rules, so this finds nothing unless a rule is added
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  error "antenna violations, listed in $reports/antenna.rpt"
}

write_db  $reports/route.odb
write_def $reports/route.def
