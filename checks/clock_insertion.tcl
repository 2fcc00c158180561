# =============================================================================
# clock_insertion.tcl : clock insertion, skew and port register balance
# =============================================================================
set level  $::env(CHECK_LEVEL)
set corner $::env(CORNERS)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

# -----------------------------------------------------------------------------
# Limits in ps
# -----------------------------------------------------------------------------
set partition_limits {insertion 350 skew 80 port_offset 30 inputs {desc_* cfg_*} outputs {res_* cfg_*}}
set top_limits       {insertion 595 skew 100 port_offset 30 inputs {desc*} outputs {res*}}

# -----------------------------------------------------------------------------
# Design and timing
# -----------------------------------------------------------------------------
# The partition is timed alone from its database. The top is linked flat
# from both netlists, each partition copy with its own parasitics, so that
# every sink is timed from the top's clk port.
proc readable {args} {
  global level corner
  foreach file $args {
    if {$file eq "" || ![file readable $file]} {
      puts "FAIL clock insertion of $level at $corner: input '$file' can't be read"
      exit 1
    }
  }
}

if {$level eq "meter_partition"} {
  readable $::env(CHECK_DB) $::env(CHECK_SDC)
  read_db $::env(CHECK_DB)
  source $flow_dir/liberty.tcl
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  if {$spef eq ""} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    readable $spef
    read_spef $spef
    set parasitics "extracted ($spef)"
  }
  set instances {}
} else {
  set top_netlist       $::env(CHECK_TOP_NETLIST)
  set partition_netlist $::env(CHECK_PARTITION_NETLIST)
  set top_spef          $::env(CHECK_TOP_SPEF)
  set partition_spef    $::env(CHECK_PARTITION_SPEF)
  readable $top_netlist $partition_netlist $top_spef $partition_spef $::env(CHECK_SDC)
  source $flow_dir/lef.tcl
  source $flow_dir/liberty.tcl
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -hier meter_top

  # Port delays sit at the registers' mean arrival, which the constraints
  # compute only with the tree marked as built.
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # Partition copies as the top netlist instantiates them
  set stream [open $top_netlist]
  set matches [regexp -all -inline -line {^\s*meter_partition\s+(\S+)\s*\(} [read $stream]]
  close $stream
  set instances [lsort [lmap {match name} $matches {set name}]]

  read_spef $top_spef
  if {[llength $instances] == 0} {
    puts "FAIL clock insertion of $level at $corner: no meter_partition instance in $top_netlist"
    exit 1
  }
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
  set parasitics "extracted ($top_spef, $partition_spef for [llength $instances] partitions)"
}
puts "clock insertion of $level at $corner, parasitics by $parasitics"

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# The walk from a pin stops at hierarchical boundaries, so every partition
# copy is walked again from its own clk pin. A clock gate is a tree pin: the
# walk passes through it, and the registers and memories on its output are
# the sinks, never the gate's own clock pin.
proc clock_gate {pin} {
  return [string match ICG* [get_property [get_property $pin instance] ref_name]]
}

set sources [list [get_ports clk]]
foreach instance $instances {
  lappend sources [get_pins $instance/clk]
}
set network [dict create]
set sinks   [dict create]
set gates   [dict create]
foreach source $sources {
  foreach pin [get_fanout -from $source] {
    dict set network [get_full_name $pin] $pin
    if {![get_property $pin is_port] && ![get_property $pin is_hierarchical] && [clock_gate $pin]} {
      dict set gates [get_full_name [get_property $pin instance]] 1
    }
  }
  foreach pin [get_fanout -from $source -endpoints_only] {
    if {![get_property $pin is_port] && ![get_property $pin is_hierarchical] && ![clock_gate $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "FAIL no flop or memory on clk"
  exit 1
}
puts "clock gates passed through: [dict size $gates]"
set missed {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![clock_gate $pin] && ![dict exists $sinks [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  puts "FAIL [llength $missed] register clock pins not reached from clk: [lrange $missed 0 4]"
  exit 1
}

# An unannotated clock net would time as an ideal wire and pass.
if {[string match extracted* $parasitics]} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  set headers 0
  set bare    {}
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ .*drivers\.$} $line]} {
      incr headers
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $network $name]} {
        lappend bare $name
      }
    } elseif {[string trim $line] ne ""} {
      puts "FAIL unread line in the annotation report: $line"
      exit 1
    }
  }
  if {$headers == 0} {
    puts "FAIL the annotation report can't be read"
    exit 1
  }
  if {[llength $bare]} {
    puts "FAIL [llength $bare] clock network drivers without parasitics: [lrange $bare 0 4]"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Sink arrivals
# -----------------------------------------------------------------------------
# Arrivals are the late rising-edge arrivals of one corner, taken from the
# clk port so that the driving cell at the port is left out.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}
set origin [arrival [get_ports clk]]

# Scopes: the level's own logic (""), then each partition copy
set scopes [concat [list ""] $instances]
foreach scope $scopes {
  dict set arrivals  $scope {}
  dict set registers $scope [dict create]
}
dict for {name pin} $sinks {
  set scope ""
  foreach instance $instances {
    if {[string match $instance/* $name]} {
      set scope $instance
    }
  }
  set time [expr {[arrival $pin] - $origin}]
  dict lappend arrivals $scope $time
  set inst [get_full_name [get_property $pin instance]]
  if {![dict exists $registers $scope $inst] || $time > [dict get $registers $scope $inst]} {
    dict set registers $scope $inst $time
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Registers that a port path starts or ends at, with their arrival. The
# level's ports are path ends (-from, -to), a partition copy's pins are
# passed through.
proc port_registers {known into inputs from outputs} {
  set found [dict create]
  set paths [find_timing_paths $into $inputs -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set name [get_full_name [get_property [get_property $path endpoint] instance]]
    if {[dict exists $known $name]} {
      dict set found $name [dict get $known $name]
    }
  }
  set paths [find_timing_paths $from $outputs -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1000]
  foreach path $paths {
    set name [get_full_name [get_property [get_property $path startpoint] instance]]
    if {[dict exists $known $name]} {
      dict set found $name [dict get $known $name]
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set failures 0
set judged   0
proc judge {name figure bound detail} {
  global failures judged
  incr judged
  set verdict [expr {$figure <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-26s %7.1f ps  limit %5.1f ps  %s" $verdict $name $figure $bound $detail]
}

set every [concat {*}[dict values $arrivals]]
foreach scope $scopes {
  set times [dict get $arrivals $scope]
  if {[llength $times] == 0} {
    puts "FAIL no clk sink in [expr {$scope eq "" ? $level : $scope}]"
    exit 1
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest   [tcl::mathfunc::max {*}$times]
  set mean     [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  if {$scope eq ""} {
    set limit [expr {$level eq "meter_partition" ? $partition_limits : $top_limits}]
    set label $level
    set into  -from
    set from  -to
    set inputs  [get_ports [dict get $limit inputs]]
    set outputs [get_ports [dict get $limit outputs]]
  } else {
    set limit $partition_limits
    set label $scope
    set into  -through
    set from  -through
    set inputs  [get_pins -filter "direction==input"  [lmap pattern [dict get $limit inputs]  {string cat $scope/ $pattern}]]
    set outputs [get_pins -filter "direction==output" [lmap pattern [dict get $limit outputs] {string cat $scope/ $pattern}]]
  }
  puts [format "  %-16s %6d sinks, arrivals %.1f to %.1f ps, mean %.1f ps" \
    $label [llength $times] $earliest $latest $mean]

  if {$scope ne ""} {
    set pin_arrival [expr {[arrival [get_pins $scope/clk]] - $origin}]
    judge "insertion $scope" [expr {$latest - $pin_arrival}] [dict get $limit insertion] \
      [format "from its clk pin at %.1f ps, %s" $pin_arrival $corner]
    judge "skew $scope" [expr {$latest - $earliest}] [dict get $limit skew] "[llength $times] sinks, $corner"
  } elseif {$level eq "meter_partition"} {
    judge insertion $latest [dict get $limit insertion] "from the clk pin, $corner"
    judge skew [expr {$latest - $earliest}] [dict get $limit skew] "[llength $times] sinks, $corner"
  }

  set port_registers [port_registers [dict get $registers $scope] $into $inputs $from $outputs]
  if {[dict size $port_registers] == 0} {
    puts "FAIL no register of $label found on a port path"
    exit 1
  }
  set port_offset 0.0
  dict for {name time} $port_registers {
    if {abs($time - $mean) >= $port_offset} {
      set port_offset [expr {abs($time - $mean)}]
      set port_worst  $name
    }
  }
  set name [expr {$scope eq "" ? "port_offset" : "port_offset $scope"}]
  judge $name $port_offset [dict get $limit port_offset] \
    "[dict size $port_registers] port registers from the mean of $label, worst $port_worst"
}

if {$level ne "meter_partition"} {
  set earliest [tcl::mathfunc::min {*}$every]
  set latest   [tcl::mathfunc::max {*}$every]
  judge insertion $latest [dict get $top_limits insertion] \
    "from the top's clk pin, [llength $every] sinks, $corner"
  judge skew [expr {$latest - $earliest}] [dict get $top_limits skew] \
    "across the hierarchy, [format {%.1f to %.1f ps} $earliest $latest], $corner"
}

if {$failures} {
  puts "INSERTION FAIL: $failures of $judged at $corner"
  exit 1
}
puts "INSERTION PASS at $corner"
