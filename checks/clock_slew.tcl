# =============================================================================
# clock_slew.tcl : slew on every clock tree pin against the SDC
# =============================================================================
set level  $::env(CHECK_LEVEL)
set corner $::env(CORNERS)
set mode   $::env(CHECK_MODE)
set sdc    $::env(CHECK_SDC)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

# -----------------------------------------------------------------------------
# Clock path limits in the mode's constraints
# -----------------------------------------------------------------------------
# The constraints are read as text, with every file that they source, since
# the timer keeps no query for a limit given with -clock_path.
set files   [list $sdc]
set limits  [dict create]
for {set index 0} {$index < [llength $files]} {incr index} {
  set file [lindex $files $index]
  if {![file readable $file]} {
    puts "FAIL constraints $file can't be read"
    exit 1
  }
  set stream [open $file]
  set text   [read $stream]
  close $stream
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s.*?([\w.]+\.sdc)\]?\s*$} $line -> sourced]} {
      set path [file join [file dirname $file] $sourced]
      if {[lsearch -exact $files $path] < 0} {
        lappend files $path
      }
    }
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-\w+\s+)*([0-9.]+)} $line -> value]} {
      puts "FAIL unread limit in $file: $line"
      exit 1
    }
    set clocks *
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> named]} {
      set clocks [string trim $named]
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
if {[dict size $limits] == 0} {
  puts "FAIL clock slew in mode $mode at $corner: no set_max_transition -clock_path in [join $files {, }]"
  exit 1
}

# -----------------------------------------------------------------------------
# Design and timing
# -----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
source $flow_dir/liberty.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock slew of $level in mode $mode at $corner, parasitics by $parasitics"

# -----------------------------------------------------------------------------
# Clock network pins
# -----------------------------------------------------------------------------
# Every pin from the clock's source up to and including the register and
# memory clock pins, through buffers, inverters and clock gates. A hardened
# partition is a cell here, so the walk ends at its clk pin and its own
# tree is measured by the partition's run.
proc kind {pin} {
  set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
  switch -glob -- $cell {
    meter_partition { return partition }
    fake*           { return memory }
    ICG*            { return gate }
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return tree
}

set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $limits $name]} {
    set bound [dict get $limits $name]
  } elseif {[dict exists $limits *]} {
    set bound [dict get $limits *]
  } else {
    puts "FAIL slew $name: no clock path limit names it in mode $mode"
    incr failures
    continue
  }

  set counts  [dict create tree 0 gate 0 register 0 memory 0 partition 0]
  set worsts  [dict create tree 0 gate 0 register 0 memory 0 partition 0]
  set over    {}
  set worst   0.0
  set slowest ""
  foreach pin [get_fanout -from [get_property $clock sources]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "FAIL no slew at [get_full_name $pin]"
      exit 1
    }
    set group [kind $pin]
    dict incr counts $group
    dict set worsts $group [expr {max($slew, [dict get $worsts $group])}]
    if {$slew > $bound} {
      lappend over [list [get_full_name $pin] $slew]
    }
    if {$slew > $worst} {
      set worst   $slew
      set slowest [get_full_name $pin]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    puts "FAIL no clock network pin found for $name"
    exit 1
  }

  set groups {}
  dict for {group count} $counts {
    if {$count} {
      lappend groups [format "%d %s to %.1f ps" $count $group [dict get $worsts $group]]
    }
  }
  puts "  $name pins: [join $groups {, }]"
  if {[dict get $counts partition]} {
    puts "NOTE $name is measured up to the partitions' clk pins, whose trees the partition's own run measures"
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "  over %-60s %6.1f ps" {*}$entry]
  }
  set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
  puts [format "%-4s slew %-8s %7.1f ps  limit %5.1f ps  %d pins, %d over, worst %s" \
    $verdict $name $worst $bound $total [llength $over] $slowest]
  if {[llength $over]} {
    incr failures
  }
}
if {$failures} {
  puts "CLOCK SLEW FAIL in mode $mode at $corner"
  exit 1
}
puts "CLOCK SLEW PASS in mode $mode at $corner"
