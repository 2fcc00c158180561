# =============================================================================
# cts.tcl : clock tree, timing and hold repair
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/../detail_place/detail_place.odb
source $flow_dir/liberty.tcl
source $flow_dir/read_constraints.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform's clock wire value is an M4-M2 mix at 51 ohm/um, while the
# tree is routed on M5 at 19 ohm/um, so the stock estimate overbuilds it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The gates that clock the memories stand as leaves, so that no buffer
# comes between gate and memory.
source $flow_dir/memory_clocks.tcl
set memory_gates [lmap entry [memory_gates fake*] {[lindex $entry 0] getName}]
if {[llength $memory_gates]} {
  set_cts_config -leaf_gates $memory_gates
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The skew bound keeps the builder from spending skew on timing, which would
# pull the port registers away from the mean that their budgets count from.
clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -max_skew                     $::env(CTS_MAX_SKEW) \
  -max_slew                     $::env(CTS_MAX_SLEW) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

detailed_placement

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
if {[info exists ::env(ENDPOINT_MARGINS)]} {
  source $flow_dir/endpoint_margins.tcl
}

set reports $::env(RESULTS_DIR)
set clock_report $reports/clock_tree.rpt
source $flow_dir/clock_report.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# A partition keeps its logic as synthesized, since revision A1's patch
# finds the nets that it moves by their function.
set setup_repair_args {}
if {[info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP)} {
  lappend setup_repair_args -skip_pin_swap
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_repair_args
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

# Hold buffers placed at a shared driver also delay its data loads, so
# setup is repaired once more behind them.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_repair_args
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1 >  $reports/timing.rpt
report_tns         -max -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_tns         -min -digits 1 >> $reports/timing.rpt
report_design_area                >> $reports/timing.rpt
set clock_report $reports/clock.rpt
source $flow_dir/clock_report.tcl
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db  $reports/cts.odb
write_def $reports/cts.def
