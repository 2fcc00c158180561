# =============================================================================
# cts.tcl : top clock trunk, register trees and repair
# =============================================================================
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(RESULTS_DIR)/../detail_place/detail_place.odb
source $flow_dir/liberty.tcl
source $flow_dir/read_constraints.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The gates that clock the memories stand as leaves, so that no buffer
# comes between gate and memory.
source $flow_dir/memory_clocks.tcl
set memory_gates [lmap entry [memory_gates fake*] {[lindex $entry 0] getName}]
if {[llength $memory_gates]} {
  set_cts_config -leaf_gates $memory_gates
}

# One clock buffer placed at x, y um, fed from a net; returns its output net
proc clock_buffer {name master x y input} {
  upvar block block db db dbu dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_centre {iterm} {
  upvar dbu dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# The partitions' clock pins leave the net, so that the builder makes the
# trees of the top's own registers and gates, and reg_clk's small tree in
# the north strip. The trunk is then put in above the clk tree's root.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "meter_partition"} {
    lappend partition_pins [$inst findITerm clk]
  }
}
set partition_pins [lsort -command {apply {{a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]}}} $partition_pins]
foreach iterm $partition_pins {
  $iterm disconnect
}

# Where CTS_BUF_DISTANCE (um) is set, no wire of the tree runs farther
# between two of its cells, and the builder balances the tree with the
# buffers that this takes. The builder times a long wire as straight and
# aims its slew limit at the sinks alone, so that a long net of an upper
# level can come out over the limit at the buffer that it feeds.
set tree_options {}
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -max_skew                     $::env(CTS_MAX_SKEW) \
  -max_slew                     $::env(CTS_MAX_SLEW) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$tree_options


# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The trunk runs from the clock pin at mid-height of the east edge to the
# west edge of the east strip, then north and south. Each side has a node
# midway between its two partitions' clock pins, and each partition pin its
# own tap buffer level with it, so that all four are reached through the
# same four buffers. The channels hold no rows, so every trunk buffer stands
# in the east strip.
set strip_x 1e9
foreach row [$block getRows] {
  if {[string match EAST_* [$row getName]]} {
    set strip_x [expr {min($strip_x, [[$row getBBox] xMin] / double($dbu))}]
  }
}
set trunk_x   [expr {$strip_x + 1.0}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x   [expr {[$clock_pin xMin] / double($dbu) - 3.0}]
set clock_y   [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]

# The top's tree leaves the port net for the trunk
set clock_net  [[$block findBTerm clk] getNet]
set tree_roots [$clock_net getITerms]
foreach iterm $tree_roots {
  $iterm disconnect
}

set trunk_buffer $::env(TRUNK_BUFFER)
set tap_buffer   $::env(TRUNK_TAP_BUFFER)
set spine [clock_buffer trunk_root  $trunk_buffer $clock_x $clock_y $clock_net]
set spine [clock_buffer trunk_spine $trunk_buffer $trunk_x $clock_y $spine]

set partition_y {}
foreach iterm $partition_pins {
  lappend partition_y [lindex [pin_centre $iterm] 1]
}
# Each branch has a repeater halfway, since a single spine drive left 63 ps
# at the slow corner at the far branch's input against the 60 ps limit.
set north_y [expr {([lindex $partition_y 0] + [lindex $partition_y 1]) / 2}]
set south_y [expr {([lindex $partition_y 2] + [lindex $partition_y 3]) / 2}]
set north [clock_buffer trunk_north_repeater $trunk_buffer $trunk_x [expr {($clock_y + $north_y) / 2}] $spine]
set north [clock_buffer trunk_north $trunk_buffer $trunk_x $north_y $north]
set south [clock_buffer trunk_south_repeater $trunk_buffer $trunk_x [expr {($clock_y + $south_y) / 2}] $spine]
set south [clock_buffer trunk_south $trunk_buffer $trunk_x $south_y $south]
foreach iterm $partition_pins y $partition_y side [list $north $north $south $south] {
  set name [[$iterm getInst] getName]
  set tap  [clock_buffer trunk_tap_$name $tap_buffer $trunk_x $y $side]
  $iterm connect $tap
}

set top_root [clock_buffer top_root $trunk_buffer $trunk_x [expr {$clock_y - 1.0}] $spine]
foreach iterm $tree_roots {
  $iterm connect $top_root
}
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Balance across the hierarchy
# -----------------------------------------------------------------------------
# A partition's registers stand behind its clock pin by the partition's own
# mean insertion, which its routed layout reports. Delay buffers go ahead
# of the top's root until the top's registers meet the partitions' mean at
# the slow corner.
set inside [dict create]
set corner ""
set file [open $::env(PARTITION_CLOCK_REPORT)]
foreach line [split [read $file] \n] {
  regexp {^corner (\S+)} $line -> corner
  if {[regexp {mean ([-0-9.]+)} $line -> mean]} {
    dict set inside $corner $mean
  }
}
close $file

set reports $::env(RESULTS_DIR)
set clock_report $reports/clock_tree.rpt
source $flow_dir/clock_report.tcl

proc top_mean {scene} {
  upvar register_pins register_pins
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [arrival_at $pin $scene]}]
  }
  return [expr {$total / [llength $register_pins]}]
}

proc partition_mean {scene} {
  upvar partition_pins partition_pins inside inside
  set total 0.0
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set total [expr {$total + [arrival_at $pin $scene] + [dict get $inside $scene]}]
  }
  return [expr {$total / [llength $partition_pins]}]
}

set delay_buffer  $::env(TRUNK_DELAY_BUFFER)
set delays        0
set target        [partition_mean slow]
set mean          [top_mean slow]
puts [format "Balance: partitions' registers at %.1f ps, the top's at %.1f ps" $target $mean]
while {$delays < 16} {
  set root   [[$block findInst top_root] findITerm A]
  set before [$root getNet]
  $root disconnect
  set step [clock_buffer top_delay_$delays $delay_buffer $trunk_x [expr {$clock_y - 2.0 - $delays}] $before]
  $root connect $step
  estimate_parasitics -placement
  set added [expr {[top_mean slow] - $mean}]
  if {[top_mean slow] > $target + $added / 2} {
    # One step too far: take it back
    set buffer [$block findInst top_delay_$delays]
    $root disconnect
    $root connect $before
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $step
    estimate_parasitics -placement
    break
  }
  set mean [top_mean slow]
  incr delays
}
detailed_placement
estimate_parasitics -placement
puts [format "Balance: %d delay buffers, the top's registers at %.1f ps against %.1f" $delays [top_mean slow] $target]
set clock_report $reports/clock_balanced.rpt
source $flow_dir/clock_report.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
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
set hierarchy [open $reports/hierarchy.rpt w]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $hierarchy [format "%-8s top registers %6.1f ps, partitions' registers %6.1f ps" \
    $name [top_mean $name] [partition_mean $name]]
}
close $hierarchy
set clock_report $reports/clock.rpt
source $flow_dir/clock_report.tcl
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db  $reports/cts.odb
write_def $reports/cts.def
