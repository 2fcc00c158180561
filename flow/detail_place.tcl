# =============================================================================
# detail_place.tcl : electrical repair and legal placement
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/../global_place/global_place.odb
source $flow_dir/liberty.tcl
source $flow_dir/read_constraints.tcl

# The estimate leaves out nets under case analysis, so scan_en is freed
# until the repair is done. Its nets reach every clock gate copy, and
# sign-off found their slew up to 354 ps against the 320 ps limit when they
# were left out.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# A buffer at every switching port, as sign-off asks
buffer_ports -inputs -outputs

# Slew, capacitance and fan-out, which also buffers scan_en and the reset
repair_design
if {[info exists ::env(SCAN_ENABLE_SLEW)]} {
  set scan_estimate -placement
  source $flow_dir/scan_enable.tcl
}
read_sdc $::env(SDC_FILE)

source $flow_dir/spare_cells.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
source $flow_dir/spare_check.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)
report_worst_slack -max -digits 1 >  $reports/timing.rpt
report_tns         -max -digits 1 >> $reports/timing.rpt
report_design_area                >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db      $reports/detail_place.odb
write_def     $reports/detail_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $reports/detail_place.v
