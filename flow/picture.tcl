# =============================================================================
# picture.tcl : small picture of a placed layout
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lef.tcl
foreach lef [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, memories and pins, without the supply grid and the taps
set view {
  gui::fit
  gui::set_display_controls "Nets/Power"                   visible false
  gui::set_display_controls "Nets/Ground"                  visible false
  gui::set_display_controls "Instances/Physical/*"         visible false
  gui::set_display_controls "Misc/Instances/Names"         visible false
  gui::set_display_controls "Misc/Scale bar"               visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show $view false
