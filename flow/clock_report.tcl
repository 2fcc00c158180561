# =============================================================================
# clock_report.tcl : clock arrival by corner and port registers
# =============================================================================
# Arrivals are taken midway between early and late, as the port budgets'
# mean is.
set report_clock [expr {[info exists report_clock] ? $report_clock : "clk"}]

proc arrival_at {pin scene} {
  upvar #0 report_clock clock
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Sinks by kind
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set register_pins {}
set memory_pins   {}
foreach pin [all_registers -rise_clock $report_clock -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst ref_name] in $block_masters} {
    lappend memory_pins $pin
  } elseif {![string match ICG* [get_property $inst ref_name]]} {
    lappend register_pins $pin
  }
}

# Port registers: the first registers behind the inputs and the last ahead
# of the outputs, the clock and scan enable aside
set port_cells {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [list $report_clock scan_en]} {
    lappend data_inputs $port
  }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set port_cells [get_full_name [$pin instance]] 1
}

# Gated branches: registers behind each clock gate
set gated {}
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    foreach pin [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only -flat] {
      dict lappend gated [get_full_name $inst] [get_full_name [$pin instance]]
    }
  }
}

set report [open $clock_report w]

# Slew at the clock pins, the worst over the corners loaded
set slowest 0.0
set slowest_pin ""
foreach pin [concat $register_pins $memory_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slowest} {
    set slowest     $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew     %6.1f ps at worst over %s (%s)" $slowest [lmap scene [sta::scenes] {$scene name}] $slowest_pin]
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  set times {}
  foreach pin $register_pins {
    set time [arrival_at $pin $scene_name]
    if {$time ne ""} {
      dict set times [get_full_name [$pin instance]] $time
    }
  }
  set values [dict values $times]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set port_gap 0.0
  set port_name ""
  dict for {name time} $times {
    if {[dict exists $port_cells $name] && abs($time - $mean) > $port_gap} {
      set port_gap  [expr {abs($time - $mean)}]
      set port_name $name
    }
  }
  puts $report "corner $scene_name"
  puts $report [format "  registers        %6d" [llength $values]]
  puts $report [format "  arrival          %6.1f to %.1f ps, mean %.1f" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  puts $report [format "  spread           %6.1f ps" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $report [format "  port registers   %6.1f ps from the mean at worst (%d, %s)" \
    $port_gap [dict size $port_cells] $port_name]
  dict for {gate members} $gated {
    set branch {}
    foreach name $members {
      if {[dict exists $times $name]} {
        lappend branch [dict get $times $name]
      }
    }
    if {[llength $branch]} {
      puts $report [format "  gated branch     %6.1f ps mean, %+.1f from the mean (%s, %d)" \
        [expr {[tcl::mathop::+ {*}$branch] / [llength $branch]}] \
        [expr {[tcl::mathop::+ {*}$branch] / [llength $branch] - $mean}] $gate [llength $branch]]
    }
  }
  foreach pin $memory_pins {
    set time [arrival_at $pin $scene_name]
    if {$time ne ""} {
      puts $report [format "  memory           %6.1f ps, %+.1f from the mean (%s)" \
        $time [expr {$time - $mean}] [get_full_name $pin]]
    }
  }
}
close $report
