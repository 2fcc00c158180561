# =============================================================================
# channels.tcl : plain channel widths around the partitions
# =============================================================================
set channel_limit 12.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# Partitions and everything that bounds a channel
set partitions {}
set obstacles  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "meter_partition"} {
    lappend partitions $inst
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend obstacles [list "row [$row getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $partitions] != 4} {
  puts "FAIL channels: [llength $partitions] partitions placed, not 4"
  exit 1
}

# -----------------------------------------------------------------------------
# Widths
# -----------------------------------------------------------------------------
# Each side of a partition faces the nearest row, memory, partition or die
# edge that overlaps it; the space up to that is a channel without rows.
set failures 0
set widest   0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set gaps [dict create \
    north [list [expr {[$die yMax] - $y1}] "die edge"] \
    south [list [expr {$y0 - [$die yMin]}] "die edge"] \
    east  [list [expr {[$die xMax] - $x1}] "die edge"] \
    west  [list [expr {$x0 - [$die xMin]}] "die edge"]]
  foreach obstacle $obstacles {
    lassign $obstacle other ox0 oy0 ox1 oy1
    if {$other eq $name} {
      continue
    }
    set beside [expr {$ox0 < $x1 && $ox1 > $x0}]
    set level  [expr {$oy0 < $y1 && $oy1 > $y0}]
    foreach {side overlaps distance} [list \
        north $beside [expr {$oy0 - $y1}] south $beside [expr {$y0 - $oy1}] \
        east  $level  [expr {$ox0 - $x1}] west  $level  [expr {$x0 - $ox1}]] {
      if {$overlaps && $distance >= 0 && $distance < [lindex [dict get $gaps $side] 0]} {
        dict set gaps $side [list $distance $other]
      }
    }
  }
  dict for {side gap} $gaps {
    lassign $gap distance other
    set width [expr {$distance / $dbu}]
    set widest [expr {max($widest, $width)}]
    set verdict [expr {$width <= $channel_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-4s channel %-13s %-5s %6.3f um  limit %.1f um  to %s" \
      $verdict $name $side $width $channel_limit $other]
  }
}
if {$failures} {
  puts [format "CHANNELS FAIL: %d sides over %.1f um, widest %.3f um" $failures $channel_limit $widest]
  exit 1
}
puts [format "CHANNELS PASS: widest %.3f um" $widest]
