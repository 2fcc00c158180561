# =============================================================================
# clock_insertion.tcl : clock insertion, skew and port register balance
# =============================================================================
set level   $::env(CHECK_LEVEL)
set corner  $::env(CORNERS)
set figures $::env(CHECK_FIGURES)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

# -----------------------------------------------------------------------------
# Limits in ps
# -----------------------------------------------------------------------------
set limits [dict create \
  meter_partition {insertion 350 skew  80 port_offset 30 inputs {desc_* cfg_*} outputs {res_* cfg_*}} \
  meter_top       {insertion 595 skew 100 port_offset 30 inputs {desc*}        outputs {res*}}]
set limit [dict get $limits $level]

# -----------------------------------------------------------------------------
# Design and timing
# -----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
source $flow_dir/liberty.tcl
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock insertion of $level at $corner, parasitics by $parasitics"

# -----------------------------------------------------------------------------
# Sink arrivals
# -----------------------------------------------------------------------------
# Arrivals are the late rising-edge arrivals of one corner, taken from the
# clk port so that the driving cell at the port is left out.
set origin [get_property [get_ports clk] arrival_max_rise]
set sinks     [dict create]
set registers [dict create]
set blocks    [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [get_property $pin instance]
  set cell [get_property [get_property $inst liberty_cell] name]
  if {[string match ICG* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  set arrival [expr {$arrival - $origin}]
  if {$cell eq "meter_partition"} {
    dict set blocks [get_full_name $inst] $arrival
  } else {
    dict set sinks [get_full_name $pin] $arrival
    dict set registers [get_full_name $inst] $arrival
  }
}
if {[dict size $sinks] == 0} {
  puts "FAIL no flop or memory on clk"
  exit 1
}

set arrivals [dict values $sinks]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest   [tcl::mathfunc::max {*}$arrivals]
set mean     [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "  own sinks        %6d, arrivals %.1f to %.1f ps, mean %.1f ps" \
  [dict size $sinks] $earliest $latest $mean]

# Partitions add the spread that their own run measured from their clk pin
set hierarchy_earliest $earliest
set hierarchy_latest   $latest
if {[dict size $blocks]} {
  set inner_file $::env(CHECK_PARTITION_FIGURES)
  if {![file readable $inner_file]} {
    puts "FAIL no partition figures in $inner_file"
    exit 1
  }
  set inner [dict create]
  set stream [open $inner_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$} $line -> name low high average]} {
      dict set inner $name [list $low $high $average]
    } elseif {[string trim $line] ne ""} {
      puts "FAIL unread line in $inner_file: $line"
      exit 1
    }
  }
  close $stream
  if {![dict exists $inner $corner]} {
    puts "FAIL $inner_file has no $corner corner"
    exit 1
  }
  lassign [dict get $inner $corner] inner_low inner_high
  dict for {name arrival} $blocks {
    set low  [expr {$arrival + $inner_low}]
    set high [expr {$arrival + $inner_high}]
    puts [format "  %-16s clk pin %.1f ps, sinks %.1f to %.1f ps" $name $arrival $low $high]
    set hierarchy_earliest [expr {min($hierarchy_earliest, $low)}]
    set hierarchy_latest   [expr {max($hierarchy_latest, $high)}]
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
set port_registers [dict create]
set paths [find_timing_paths -from [get_ports [dict get $limit inputs]] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set name [get_full_name [get_property [get_property $path endpoint] instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
set paths [find_timing_paths -to [get_ports [dict get $limit outputs]] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1000]
foreach path $paths {
  set name [get_full_name [get_property [get_property $path startpoint] instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
if {[dict size $port_registers] == 0} {
  puts "FAIL no register found on a port path"
  exit 1
}
set port_offset 0.0
dict for {name arrival} $port_registers {
  if {abs($arrival - $mean) >= $port_offset} {
    set port_offset [expr {abs($arrival - $mean)}]
    set port_worst  $name
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set failures 0
proc judge {name figure bound detail} {
  global failures
  set verdict [expr {$figure <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-18s %7.1f ps  limit %5.1f ps  %s" $verdict $name $figure $bound $detail]
}

set own_skew [expr {$latest - $earliest}]
judge insertion     $hierarchy_latest [dict get $limit insertion] "from the clk pin, $corner"
if {$level eq "meter_partition"} {
  judge skew        $own_skew [dict get $limit skew] "[dict size $sinks] sinks, $corner"
} else {
  judge skew        [expr {$hierarchy_latest - $hierarchy_earliest}] [dict get $limit skew] \
    "own sinks and the partitions' sinks, $corner"
}
judge port_offset   $port_offset [dict get $limit port_offset] \
  "[dict size $port_registers] port registers from the mean, worst $port_worst"

# Figures for the level above
set stream [open $figures a]
puts $stream [format "%s %.1f %.1f %.1f" $corner $earliest $latest $mean]
close $stream

if {$failures} {
  puts "INSERTION FAIL: $failures of 3 at $corner"
  exit 1
}
puts "INSERTION PASS at $corner"
