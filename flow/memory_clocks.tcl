# =============================================================================
# memory_clocks.tcl : memory clock drivers beside the memories' pins
# =============================================================================
# Every memory clock pin hangs on a clock gate of its own. The gate is the
# pin's leaf driver and stands beside it, since the pin loads 25 fF, as much
# as a whole leaf of registers, and the builder takes the gate's clock pin
# as one sink among the gates of the register leaves, so that the memory is
# clocked at their level.

# Clock gates that drive a memory clock pin, each with that pin
proc memory_gates {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend found [list [$driver getInst] $iterm]
        }
      }
    }
  }
  return $found
}

# Each of those gates placed beside its pin, outside the memory's halo
proc place_memory_gates {pattern} {
  set block [ord::get_db_block]
  set halo  [expr {round(0.54 * [$block getDbUnitsPerMicron])}]
  set gates [memory_gates $pattern]
  foreach entry $gates {
    lassign $entry gate iterm
    set box    [[$iterm getInst] getBBox]
    set master [$gate getMaster]
    lassign [$iterm getAvgXY] found x y
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts [format "  %-48s beside %s/%s" [$gate getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  puts "Memory clock gates beside their pins: [llength $gates]"
}
