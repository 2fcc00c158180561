# =============================================================================
# detail_route.tcl : detailed route that fails on any violation left
# =============================================================================
proc detail_route {report} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route \
    -output_drc           $report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      64 \
    -verbose              1

  set markers 0
  if {[file exists $report]} {
    set file    [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  if {$markers > 0} {
    error "$markers router violations left, listed in $report"
  }
}
