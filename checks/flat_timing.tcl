# =============================================================================
# flat_timing.tcl : setup and hold across the hierarchy, flat
# =============================================================================
set corner     $::env(CORNERS)
set mode       $::env(CHECK_MODE)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

foreach name {CHECK_TOP_NETLIST CHECK_PARTITION_NETLIST CHECK_TOP_SPEF CHECK_PARTITION_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL flat timing in mode $mode at $corner: $::env($name) can't be read"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Both levels linked flat
# -----------------------------------------------------------------------------
source $flow_dir/lef.tcl
source $flow_dir/liberty.tcl
read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier meter_top

# The constraints place port delays at the registers' mean arrival, which
# they compute only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
read_spef $::env(CHECK_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
}
# Tie cells and unloaded outputs (a full adder's CON) need no parasitics, so
# only loaded drivers of logic count as unannotated.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> listed]} {
  puts "FAIL flat timing in mode $mode at $corner: the annotation report can't be read"
  exit 1
}
set drivers {}
set inside  0
foreach line [split $annotation \n] {
  if {[string match "Found*" $line]} {
    set inside [string match "*unannotated drivers." $line]
  } elseif {$inside && [string trim $line] ne ""} {
    lappend drivers [string map {\\ {}} [string trim $line]]
  }
}
set unannotated 0
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL flat timing in mode $mode at $corner: unannotated driver $name not found"
    exit 1
  }
  set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
  set net  [get_nets -quiet -of_objects $pin]
  if {[string match TIE* $cell] || $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
    continue
  }
  incr unannotated
}
puts "parasitics: $listed drivers unannotated, $unannotated of them loaded logic"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end

set failures 0
foreach {check slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack]} {
    puts "FAIL flat $check slack in mode $mode at $corner: no figure ($slack)"
    exit 1
  }
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s flat %-5s slack %8.1f ps  limit 0.0 ps  mode %s, %s, %d unannotated drivers" \
    $verdict $check $slack $mode $corner $unannotated]
}

# Descriptor pins into each partition, whose hold follows the trunk's
# arrival at that partition
foreach instance $partitions group {0 1 2 3} {
  set paths [find_timing_paths -path_delay min -from [get_ports desc${group}_*] -to [get_pins $instance/*]]
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -path_delay min -from [get_ports desc${group}_*]]
  }
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {![string is double -strict $slack]} {
    puts "FAIL flat hold from desc${group} into $instance in mode $mode at $corner: no path"
    exit 1
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set verdict  [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s flat hold  desc%d into %s %8.1f ps  limit 0.0 ps  at %s" $verdict $group $instance $slack $endpoint]
}
# Scan paths of the partition farthest from the north edge's scan ports,
# whose budgets assume the top's wire to it (specification section 9)
set far_partition [lindex $partitions end]
foreach {direction through ports} [list in $far_partition/scan_in* scan_in* out $far_partition/scan_out* scan_out*] {
  if {$direction eq "in"} {
    set paths [find_timing_paths -path_delay max -from [get_ports $ports] -through [get_pins $through]]
  } else {
    set paths [find_timing_paths -path_delay max -through [get_pins $through] -to [get_ports $ports]]
  }
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {![string is double -strict $slack]} {
    puts "FAIL flat scan_$direction through $far_partition in mode $mode at $corner: no path"
    exit 1
  }
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s flat setup scan_%s through %s %8.1f ps  limit 0.0 ps  at %s" $verdict $direction $far_partition $slack \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

if {$unannotated > 0} {
  puts "FAIL flat timing in mode $mode at $corner: $unannotated drivers without parasitics"
  incr failures
}
if {$failures} {
  puts "FLAT TIMING FAIL in mode $mode at $corner"
  exit 1
}
puts "FLAT TIMING PASS in mode $mode at $corner"
