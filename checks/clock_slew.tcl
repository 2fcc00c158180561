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
  puts "NOTE no set_max_transition -clock_path in [join $files {, }]"
  puts "PASS clock slew: no clock path limit is set in mode $mode, so there is nothing to measure"
  exit 0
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
set failures 0
set measured 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $limits $name]} {
    set bound [dict get $limits $name]
  } elseif {[dict exists $limits *]} {
    set bound [dict get $limits *]
  } else {
    continue
  }
  set pins    {}
  set worst   0.0
  set over    0
  set slowest ""
  set nets    [get_nets -of_objects [get_property $clock sources]]
  set seen    [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set inst [get_property $pin instance]
        set cell [get_property [get_property $inst liberty_cell] name]
        if {![regexp {^(BUF|INV|HB|ICG|CKINV|CKBUF)|MUX} $cell]} {
          continue
        }
        foreach output [get_pins -of_objects $inst -filter "direction==output"] {
          lappend pins $output
          lappend next {*}[get_nets -of_objects $output]
        }
      }
    }
    set nets $next
  }
  set pins [lsort -unique $pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "FAIL no slew at [get_full_name $pin]"
      exit 1
    }
    if {$slew > $bound} {
      incr over
    }
    if {$slew > $worst} {
      set worst   $slew
      set slowest [get_full_name $pin]
    }
  }
  if {[llength $pins] == 0} {
    puts "FAIL no clock network pin found for $name"
    exit 1
  }
  incr measured
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  puts [format "%-4s slew %-8s %7.1f ps  limit %5.1f ps  %d pins, %d over, worst %s" \
    $verdict $name $worst $bound [llength $pins] $over $slowest]
  if {$over} {
    incr failures
  }
}
if {$measured == 0} {
  puts "FAIL the limits name no clock of mode $mode: [dict keys $limits]"
  exit 1
}
if {$failures} {
  puts "CLOCK SLEW FAIL in mode $mode at $corner"
  exit 1
}
puts "CLOCK SLEW PASS in mode $mode at $corner"
