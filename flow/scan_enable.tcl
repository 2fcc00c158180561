# =============================================================================
# scan_enable.tcl : buffer the scan_en tree to its slew target
# =============================================================================
# scan_en is held constant in both modes, so timing repair never sees it,
# and one trial layout of release 1.2 left 77 of its pins over the kit's
# limit. Its own tree is repaired here against a tighter limit, with every
# other net kept as it stands, the scan data inputs among them, and the
# stage fails if a pin is still over that limit.
source $flow_dir/scan_enable_tree.tcl
set scan_target $::env(SCAN_ENABLE_SLEW)
set kit_slew    320
set scan_block  [ord::get_db_block]

# The estimate is taken again with the enable free, so that its wires count
unset_case_analysis [get_ports scan_en]
estimate_parasitics $scan_estimate

lassign [scan_enable_tree] scan_nets scan_loads
lassign [scan_enable_worst $scan_loads] scan_before scan_before_pin
set scan_insts [llength [$scan_block getInsts]]

# Every other signal net is held for the repair
set scan_names [dict create]
foreach net $scan_nets {
  dict set scan_names [$net getName] 1
}
set held {}
foreach net [$scan_block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $scan_names [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
set_max_transition $scan_target [current_design]
repair_design
set_max_transition $kit_slew [current_design]
foreach net $held {
  $net setDoNotTouch 0
}

lassign [scan_enable_tree] scan_nets scan_loads
lassign [scan_enable_worst $scan_loads] scan_after scan_after_pin
set scan_added [expr {[llength [$scan_block getInsts]] - $scan_insts}]

set scan_report [open $::env(RESULTS_DIR)/scan_enable.rpt w]
puts $scan_report [format "target   %6.1f ps (kit limit %d ps)" $scan_target $kit_slew]
puts $scan_report [format "before   %6.1f ps at %s" $scan_before $scan_before_pin]
puts $scan_report [format "after    %6.1f ps at %s" $scan_after $scan_after_pin]
puts $scan_report [format "tree     %d nets, %d loads, %d cells added" [llength $scan_nets] [llength $scan_loads] $scan_added]
close $scan_report
puts [format "Scan enable: %.1f ps before, %.1f ps after against %.1f ps, %d cells added" \
  $scan_before $scan_after $scan_target $scan_added]
if {$scan_after > $scan_target} {
  error [format "scan_en slew %.1f ps at %s over its target of %.1f ps" $scan_after $scan_after_pin $scan_target]
}
read_sdc $::env(SDC_FILE)
