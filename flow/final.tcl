# =============================================================================
# final.tcl : fill, final database, netlist and parasitics
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/../route/route.odb
source $flow_dir/liberty.tcl
source $flow_dir/read_constraints.tcl

set reports $::env(RESULTS_DIR)

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which would drop
# the router's patches.
write_db      $reports/final.odb
write_def     $reports/final.def
write_verilog -remove_cells $::env(NETLIST_SKIP_CELLS) $reports/final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, so the supply straps there
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef

# The netlist and parasitics are tied to the DEF by content: each check that
# reads them compares this record with the DEF that it judges, so a copy that
# loses the files' dates still ties them, and parasitics of another DEF fail.
set here [pwd]
cd $reports
set sums [exec sha256sum final.def final.v final.spef]
cd $here
set tie [open $reports/final.tie.sha256 w]
puts $tie "# SHA-256 of the DEF that the final stage wrote and of the netlist and parasitics written from its database"
puts $tie $sums
close $tie
foreach corner $corners {
  read_spef -corner $corner $reports/final.spef
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
write_sdc $reports/final.sdc

report_worst_slack -max -digits 1 >  $reports/timing.rpt
report_tns         -max -digits 1 >> $reports/timing.rpt
report_worst_slack -min -digits 1 >> $reports/timing.rpt
report_tns         -min -digits 1 >> $reports/timing.rpt
foreach corner $corners {
  set file $reports/timing_$corner.rpt
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 -digits 1 >  $file
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1 >> $file
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
}
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set clock_report $reports/clock.rpt
source $flow_dir/clock_report.tcl

# Coverage and supplies once more, with the fill in
source $flow_dir/design_checks.tcl
