# =============================================================================
# eco.tcl : metal-only net patch on a final layout
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(ECO_START_DB)
source $flow_dir/liberty.tcl
source $flow_dir/read_constraints.tcl
source $flow_dir/detail_route.tcl

set reports $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set touched [dict create]

# Every cell and its place before the patch, to show that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Patch commands
# -----------------------------------------------------------------------------
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# A tie goes to the nearest spare group's tie cell of that level
proc eco_tie {inst level} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach tie [[ord::get_db_block] getInsts] {
    set master [[$tie getMaster] getName]
    if {![string match spare_* [$tie getName]]} {
      continue
    }
    if {!($level eq "low" && [string match TIELO* $master]) && !($level eq "high" && [string match TIEHI* $master])} {
      continue
    }
    lassign [$tie getLocation] tx ty
    set distance [expr {hypot($tx - $x, $ty - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tie
    }
  }
  if {$best eq ""} {
    error "ECO: no spare tie cell for $level"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  $best setDoNotTouch 0
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[$best getName]]
    $output connect $net
  }
  return $net
}

proc eco_connect {name pin net_name} {
  set inst  [eco_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  if {$net_name eq "tie_low" || $net_name eq "tie_high"} {
    set net [eco_tie $inst [string range $net_name 4 end]]
  } else {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      error "ECO: no net $net_name"
    }
  }
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# A spare is released from its tie and drives the patch's net
proc eco_spare {name pin net_name} {
  set inst [eco_inst $name]
  if {![string match spare_* $name]} {
    error "ECO: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      eco_touch [$iterm getNet]
      $iterm disconnect
    }
  }
  set net [[ord::get_db_block] findNet $net_name]
  [$inst findITerm $pin] connect $net
  eco_touch $net
}

source $::env(ECO_PATCH)

# -----------------------------------------------------------------------------
# Reroute the touched nets
# -----------------------------------------------------------------------------
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
puts [format "ECO: %d nets touched" [dict size $touched]]

detail_route $reports/eco_drc.rpt

# -----------------------------------------------------------------------------
# Cells unchanged
# -----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "ECO: cell $name added"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "ECO: cell $name moved or resized"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "ECO: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed} {
  error "ECO: $changed cells differ from the start layout"
}
puts "ECO: no cell added, moved, resized or removed"

write_db  $reports/route.odb
write_def $reports/route.def
