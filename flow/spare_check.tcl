# =============================================================================
# spare_check.tcl : every flop within reach of a spare group
# =============================================================================
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set groups {}
set flops  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_tie_low $name]} {
    lappend groups [$inst getLocation]
  } elseif {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
    lappend flops [list $name {*}[$inst getLocation]]
  }
}
set farthest 0.0
foreach flop $flops {
  lassign $flop name x y
  set nearest 1e9
  foreach group $groups {
    set nearest [expr {min($nearest, hypot([lindex $group 0] - $x, [lindex $group 1] - $y) / $dbu)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop $name
  }
}
puts [format "Spare reach: farthest flop %.1f um from a group (%s)" $farthest $farthest_flop]
if {$farthest > $::env(SPARE_LIMIT)} {
  error "a flop is more than $::env(SPARE_LIMIT) um from a spare group"
}

# Spare flops on ungated clock, since a patch may write one in a cycle
# without a packet, when every stage gate is closed
proc clock_gated {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      error "the spare flops' clock passes [$driver getName], which has no input A"
    }
    set net [$input getNet]
  }
  return 0
}

set gated {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    if {[clock_gated [[$inst findITerm CLK] getNet]]} {
      lappend gated [$inst getName]
    }
  }
}
puts "Spare flops behind a clock gate: [llength $gated]"
if {[llength $gated]} {
  error "spare flops behind a clock gate, such as [lrange $gated 0 2]"
}
