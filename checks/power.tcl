# =============================================================================
# power.tcl : power of a final netlist from simulated activity
# =============================================================================
set level      $::env(POWER_LEVEL)
set run        $::env(POWER_RUN)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set min_share  [expr {[info exists ::env(POWER_MIN_SHARE)] ? $::env(POWER_MIN_SHARE) : 95.0}]
set limit      [expr {[info exists ::env(POWER_LIMIT_MW)] ? $::env(POWER_LIMIT_MW) : ""}]
set flow_dir   [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set ::env(CORNERS) typical

file delete -force $::env(POWER_REPORT)

proc fail {message} {
  global run level
  puts "FAIL $run power of $level: $message"
  exit 1
}

set inputs [list $::env(POWER_SDC) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) {*}$::env(POWER_NETLISTS)]
if {$level eq "meter_top"} {
  lappend inputs $::env(POWER_PARTITION_SPEF)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file can't be read"
  }
}

# -----------------------------------------------------------------------------
# Netlist at the typical corner
# -----------------------------------------------------------------------------
source $flow_dir/lef.tcl
source $flow_dir/liberty.tcl
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
if {$level eq "meter_top"} {
  link_design -hier meter_top
} else {
  link_design $level
}

# The constraints place port delays at the registers' mean arrival, which
# they compute only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
read_spef $::env(POWER_SPEF)
if {$level eq "meter_top"} {
  foreach instance $partitions {
    read_spef -path $instance $::env(POWER_PARTITION_SPEF)
  }
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
# Pins without simulated activity would be given the default input activity
# and propagated, so the share of annotated pins is held to the limit.
utl::redirectStringBegin
set status [catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)} message]
set log [utl::redirectStringEnd]
puts $log
if {$status} {
  fail "the activity file can't be read ($message)"
}
if {![regexp {Annotated (\d+) pin activities} $log -> saif_pins]} {
  fail "the activity reader reported no annotation"
}

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
puts $annotation
set counts [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s*([a-z/ ]+?)\s+(\d+)\s*$} $line -> source count]} {
    dict incr counts $source $count
  }
}
if {![dict exists $counts saif] && ![dict exists $counts vcd/saif]} {
  fail "the annotation report has no line of simulated pins"
}
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : [dict get $counts vcd/saif]}]
set pins 0
dict for {source count} $counts {
  incr pins $count
}
set share [expr {100.0 * $annotated / $pins}]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
utl::redirectStringBegin
report_power -digits 6
set table [utl::redirectStringEnd]
puts $table
set figures [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $table -> internal switching leakage total]} {
    fail "report_power has no $group row"
  }
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "report_power gives $value in its $group row"
    }
  }
  dict set figures $group [list $internal $switching $leakage $total]
}

# Watts to milliwatts
proc mw {group column} {
  global figures
  return [expr {1000.0 * [lindex [dict get $figures $group] $column]}]
}
set total_mw [mw Total 3]
if {$total_mw <= 0.0} {
  fail "the total is $total_mw mW"
}

set rows [list \
  total         [mw Total 3] \
  internal      [mw Total 0] \
  switching     [mw Total 1] \
  leakage       [mw Total 2] \
  clock         [mw Clock 3] \
  sequential    [mw Sequential 3] \
  combinational [mw Combinational 3] \
  macro         [mw Macro 3] \
  pad           [mw Pad 3]]

set window_file [file join [file dirname $::env(POWER_ACTIVITY)] window.txt]
set window [expr {[file readable $window_file] ? [string trim [read [open $window_file]]] : "not recorded"}]

puts [format "  %-16s %s, %s" run $run $level]
puts [format "  %-16s %s" window $window]
foreach {name value} $rows {
  puts [format "  %-16s %10.4f mW" $name $value]
}
puts [format "  %-16s %10.1f %%  %d of %d pins" "pins annotated" $share $annotated $pins]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $::env(POWER_REPORT)]
set report [open $::env(POWER_REPORT) w]
puts $report "run              $run"
puts $report "level            $level"
puts $report "activity         $::env(POWER_ACTIVITY)"
puts $report "scope            $::env(POWER_SCOPE)"
puts $report "window           $window"
foreach netlist $::env(POWER_NETLISTS) {
  puts $report "netlist          $netlist"
}
foreach {name value} $rows {
  puts $report [format "%-16s %.4f mW" $name $value]
}
puts $report [format "%-16s %.1f %% (%d of %d pins)" annotated $share $annotated $pins]
if {$limit ne ""} {
  puts $report [format "%-16s %.4f mW" limit $limit]
}
close $report

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set failures 0
if {$share < $min_share} {
  puts [format "FAIL activity annotates %.1f %% of the pins, under %.1f %%" $share $min_share]
  incr failures
}
if {$limit ne ""} {
  if {![string is double -strict $limit]} {
    fail "the limit '$limit' is not a number"
  }
  set verdict [expr {$total_mw <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s power %.4f mW  limit %.4f mW" $verdict $run $total_mw $limit]
}
if {$failures} {
  puts "POWER FAIL $run $level"
  exit 1
}
puts "POWER PASS $run $level"
