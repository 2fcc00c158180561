# =============================================================================
# views.tcl : routed partition's LEF and one corner's timing view
# =============================================================================
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(RESULTS_DIR)/../final/final.odb
source $flow_dir/liberty.tcl

# The view writer would count an input's driving cell into every arc
set writing_timing_views 1
source $flow_dir/read_constraints.tcl
read_spef $::env(RESULTS_DIR)/../final/final.spef

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)

set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name meter_partition_$corner \
  -cell_name meter_partition $::env(RESULTS_DIR)/meter_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/meter_partition.lef
}
