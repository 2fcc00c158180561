# =============================================================================
# top_views.tcl : routed top's abstract LEF and one corner's timing view
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
set design   $::env(DESIGN_NAME)
set corner   $::env(CORNERS)
set final    [file join $::env(RESULTS_DIR) .. final]

# Top database and the partitions' views of this corner
read_db $final/final.odb
source $flow_dir/liberty.tcl

# The port budgets are set twice: once with ideal clocks, so that a warning
# fails the session, and again on the propagated tree, so that they count
# from its mean arrival. The driving cells stay out of both, because the
# view writer would add the clock port's driver to every arc.
set writing_timing_views 1
source $flow_dir/read_constraints.tcl
read_spef $final/final.spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_$corner.lib

# The abstract does not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
