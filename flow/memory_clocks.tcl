# =============================================================================
# memory_clocks.tcl : memory clock pins kept off and hung on trees
# =============================================================================
# The builder would give the memories a tree of their own, clocked early
# against the registers that feed them. Their clock pins leave the net ahead
# of the tree, and each memory then gets a leaf buffer of its own beside its
# pins, because a memory clock pin loads 25 fF, as much as a whole leaf of
# registers. That buffer hangs on the net that feeds the nearest register
# leaf, so the memory is clocked at the level of the leaves.

# Memory clock pins of one net, disconnected and returned
proc hold_memory_clocks {net pattern} {
  set held {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend held $iterm
    }
  }
  foreach iterm $held {
    $iterm disconnect
  }
  puts "Memory clock pins held off the tree: [llength $held]"
  return $held
}

# Each memory on a buffer of its own, fed from beside the nearest leaf
proc hang_memory_clocks {held buffer_name} {
  set block  [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0 && [$driver findITerm A] ne "NULL"} {
      lappend leaves [list [[$driver findITerm A] getNet] {*}[$driver getLocation]]
    }
  }

  set memories {}
  foreach iterm $held {
    dict lappend memories [$iterm getInst] $iterm
  }
  set master [[ord::get_db] findMaster $buffer_name]
  set index  0
  dict for {memory pins} $memories {
    set box [[lindex $pins 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set feed    ""
    set nearest 1e12
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set feed    $net
      }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    puts [format "  %-44s %d pins behind clkbuf_memory_%d on %s" \
      [$memory getName] [llength $pins] $index [$feed getName]]
    incr index
  }
  global_connect
}
