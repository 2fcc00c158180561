# =============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# =============================================================================
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
# Targets are those of the design's level, whichever build holds it
set level $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Targets by level
# -----------------------------------------------------------------------------
set top_west {}
foreach group {0 1 2 3} {
  lappend top_west desc${group}_valid desc${group}_meter* desc${group}_port* desc${group}_length* desc${group}_header*
}
set targets [dict create \
  meter_partition {
    utilization  {53 60}
    west         {desc_valid desc_meter* desc_port* desc_length* desc_header*}
    east         {clk rst_n cfg_* res_* scan_*}
    north        {}
    pin_layers   {M2 M6}
    route_layers {M2 M6}
    supply_layer M6
    orientation  {fakeram_256x64 MY fakeregfile_128x64 R0}
    flush        {fakeram_256x64 {north south} fakeregfile_128x64 {north south}}
    halo         {1.08 0.54}
    chains       {0 1 2 3 4 5 6 7}
  } \
  meter_top [dict create \
    utilization  {} \
    west         $top_west \
    east         {clk rst_n res*} \
    north        {reg_* scan_*} \
    pin_layers   {M2 M7} \
    route_layers {M2 M7} \
    supply_layer M9 \
    orientation  {meter_partition R0 fakeregfile_64x64 R0} \
    flush        {fakeregfile_64x64 east} \
    halo         {1.08 0.54} \
    column       {u_partition0 u_partition1 u_partition2 u_partition3} \
    west_gap     4.32 \
    channel      12.0 \
    chains       {32 33 34 35 36 37 38 39}]]
set target [dict get $targets $level]

# A derivative of the level gives the targets in which it differs
if {[info exists ::env(CHECK_TARGETS)]} {
  set target [dict merge $target $::env(CHECK_TARGETS)]
}

set failures 0
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set percent   [expr {100.0 * $used / $core_area}]
if {[llength [dict get $target utilization]]} {
lassign [dict get $target utilization] least most
judge utilization [expr {$::env(CORE_UTILIZATION) == $least && $percent >= $least - 0.5 && $percent <= $most}] \
  [format "%.1f%% of %.1f um2 placed, outline from %s%%" $percent $core_area $::env(CORE_UTILIZATION)]
} else {
  puts [format "NOTE utilization: %.1f%% of %.1f um2" $percent $core_area]
}

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
set orientation [dict get $target orientation]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {[dict exists $orientation $master]} {
    judge "orientation $name" [expr {[$inst getOrient] in [dict get $orientation $master]}] \
      "[$inst getOrient], pins toward the logic in [dict get $orientation $master]"
  }
  judge "fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                 && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  judge "inside $name" $inside "within the core"
  if {[dict exists $target flush $master]} {
    set gap {}
    foreach edge [dict get $target flush $master] {
      lappend gap [dict get [list \
        north [expr {[$core yMax] - [$box yMax]}] south [expr {[$box yMin] - [$core yMin]}] \
        east  [expr {[$core xMax] - [$box xMax]}] west  [expr {[$box xMin] - [$core xMin]}]] $edge]
    }
    set gap [tcl::mathfunc::min {*}$gap]
    judge "flush $name" [expr {$gap >= 0 && [microns $gap] <= 0.048}] \
      [format "%.3f um from the core edge" [microns $gap]]
  }
}

# Partition column: west gap, north-to-south order and channel widths
if {[dict exists $target column]} {
  set previous ""
  foreach name [dict get $target column] {
    set box [[$block findInst $name] getBBox]
    judge "west gap $name" [expr {abs([microns [$box xMin]] - [dict get $target west_gap]) < 0.01}] \
      [format "%.3f um from the west edge" [microns [$box xMin]]]
    if {$previous ne ""} {
      set channel [microns [expr {[$previous yMin] - [$box yMax]}]]
      judge "channel above $name" [expr {$channel > 0 && $channel <= [dict get $target channel]}] \
        [format "%.3f um" $channel]
    }
    set previous $box
  }
}

# Keep-outs: no row comes nearer a memory than the halo
lassign [dict get $target halo] halo_x halo_y
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu) + 1}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu) - 1}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu) + 1}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intrusions
    }
  }
}
judge keep-outs [expr {$intrusions == 0}] "$intrusions rows inside a memory's halo of $halo_x x $halo_y um"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
lassign [dict get $target pin_layers] lowest highest
set lowest  [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set misplaced {}
set off_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer < $lowest || $layer > $highest} {
    lappend off_layer $name
  }
  set wanted ""
  foreach edge {west east north} {
    foreach pattern [dict get $target $edge] {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {[edge_of $box] ne $wanted} {
    lappend misplaced "$name on [edge_of $box], not $wanted"
  }
}
judge "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
judge "pin layers" [expr {[llength $off_layer] == 0}] \
  "[llength $off_layer] outside [dict get $target pin_layers] [lrange $off_layer 0 4]"

# West pins run north to south in the parser's order
set order {}
foreach pattern [dict get $target west] {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  lappend order {*}[lsort -dictionary $bits]
}
set previous ""
set reversals 0
foreach name $order {
  set y [[pin_box [$block findBTerm $name]] yMin]
  if {$previous ne "" && $y >= $previous} {
    incr reversals
  }
  set previous $y
}
judge "pin order" [expr {[llength $order] > 0 && $reversals == 0}] \
  "[llength $order] west pins, $reversals out of the parser's order"

# Clock pin near mid-height of the east edge, where the trunk arrives. At
# the top that is the partition column's mid-height, so that the trunk
# reaches north and south equally.
set clock_box    [pin_box [$block findBTerm clk]]
set middle       [expr {([$die yMin] + [$die yMax]) / 2.0}]
set middle_name  "the east edge"
set column_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "meter_partition"} {
    lappend column_boxes [$inst getBBox]
  }
}
set allowed [expr {0.05 * [$die dy]}]
if {[llength $column_boxes]} {
  set column_low  [tcl::mathfunc::min {*}[lmap box $column_boxes {$box yMin}]]
  set column_high [tcl::mathfunc::max {*}[lmap box $column_boxes {$box yMax}]]
  set middle      [expr {($column_low + $column_high) / 2.0}]
  set middle_name "the partition column"
  set allowed     [expr {2.0 * $dbu}]
}
set offset [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2.0 - $middle)}]
judge "clock pin" [expr {[edge_of $clock_box] eq "east" && $offset <= $allowed}] \
  [format "%.1f um from mid-height of %s, on the %s edge" [microns $offset] $middle_name [edge_of $clock_box]]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
lassign [dict get $target route_layers] lowest_route highest_route
judge "routing layers" [expr {[$block getMinRoutingLayer] == [[$tech findLayer $lowest_route] getRoutingLevel] \
                           && [$block getMaxRoutingLayer] == [[$tech findLayer $highest_route] getRoutingLevel]}] \
  "signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set grid_top 0
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set grid_top [expr {max($grid_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [pin_box $bterm]
    if {$box ne "" && [[$box getTechLayer] getRoutingLevel] == $supply_level} {
      incr supply_pins
    }
  }
}
judge "supply grid" [expr {$grid_top == $supply_level && $supply_pins >= 2}] \
  "grid up to level $grid_top, $supply_pins supply pins on [dict get $target supply_layer]"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[flop_loads $out]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

proc driving_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
set plain_flops {}
set enable_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
      incr enable_faults
    }
  } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
judge "scan flops" [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 2]"
judge "scan enable" [expr {$enable_faults == 0}] "$enable_faults scan enables not driven from scan_en"

proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      foreach input {CLK A} {
        set upstream [[$driver getInst] findITerm $input]
        if {$upstream ne "NULL"} {
          return [clock_port $upstream]
        }
      }
    }
  }
  return ""
}

set stitched 0
set lengths [dict create]
foreach chain [dict get $target chains] {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set fault ""
  while {$net ne "NULL"} {
    set loads [flop_loads $net]
    if {[llength $loads] == 0} {
      if {![reaches_port $net "scan_out\[$chain\]"]} {
        set fault "ends at [$net getName], not at scan_out\[$chain\]"
      }
      break
    }
    if {[llength $loads] > 1} {
      set fault "forks at [$net getName]"
      break
    }
    set last [lindex $loads 0]
    incr length
    set net [[$last findITerm QN] getNet]
    if {$length > $scan_flops} {
      set fault "loops"
      break
    }
  }
  if {$net eq "NULL" && $fault eq ""} {
    set fault "broken after $length flops"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    set fault "ends on the synchronizer stage [$last getName]"
  }
  judge "chain $chain" [expr {$fault eq "" && $length > 0}] "$length flops $fault"
  incr stitched $length
  if {$last ne ""} {
    dict lappend lengths [clock_port [$last findITerm CLK]] $length
  }
}
judge "chains cover" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"
dict for {root group} $lengths {
  set longest  [tcl::mathfunc::max {*}$group]
  set shortest [tcl::mathfunc::min {*}$group]
  judge "chain balance $root" [expr {$longest - $shortest <= 0.05 * $longest + 8}] "lengths $group"
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures checks"
  exit 1
}
puts "FLOORPLAN PASS"
