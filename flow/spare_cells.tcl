# =============================================================================
# spare_cells.tcl : spare gate groups for metal-only changes
# =============================================================================
# Groups are centred on flops, so that every flop has one within reach, and
# the reach shrinks until the groups make the share of cell area asked for.
# Inputs are tied low, the flops hang on the clock and nothing reads them.
set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set share      $::env(SPARE_SHARE)
set reach      $::env(SPARE_REACH)
set spare_clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set group_cells $::env(SPARE_GROUP)

# An entry is a cell name, RVT unless it ends in /SL or /L for the
# threshold of that name.
proc spare_master {entry} {
  lassign [split $entry /] name vt
  return ${name}_ASAP7_75t_[expr {$vt eq "" ? "R" : $vt}]
}

proc master_area {entry} {
  set master [[ord::get_db] findMaster [spare_master $entry]]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Cell area and flop places
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match SDFH* [$master getName]]} {
    lappend flops [$inst getLocation]
  }
}
set group_area [master_area TIELOx1]
foreach name $group_cells {
  set group_area [expr {$group_area + [master_area $name]}]
}

# Group centres: greedy cover of the flops at the reach, which shrinks until
# the groups hold their share of the area
while {1} {
  set centres {}
  set limit [expr {$reach * $dbu}]
  foreach flop $flops {
    lassign $flop x y
    set covered 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend centres $flop
    }
  }
  if {[llength $centres] * $group_area >= $share * $cell_area || $reach < 5.0} {
    break
  }
  set reach [expr {$reach * 0.9}]
}

# Groups
set group 0
foreach centre $centres {
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie_low]
  $tie setLocation {*}$centre
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set index 0
  foreach entry $group_cells {
    set name [lindex [split $entry /] 0]
    set inst [odb::dbInst_create $block [$db findMaster [spare_master $entry]] spare_${group}_${name}_$index]
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
      } else {
        $iterm connect $low
      }
    }
    if {![string match SDFH* $name]} {
      $inst setDoNotTouch 1
    }
    incr index
  }
  $tie setDoNotTouch 1
  incr group
}
global_connect
puts [format "Spare cells: %d groups of %.2f um2, %.1f%% of %.1f um2, reach %.1f um" \
  $group $group_area [expr {100.0 * $group * $group_area / $cell_area}] $cell_area $reach]
