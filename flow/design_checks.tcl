# =============================================================================
# design_checks.tcl : timing coverage and supply connections
# =============================================================================

# Every endpoint constrained, every register clocked
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "timing check_setup is not clean"
}

# Every supply pin on its net
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 2]"
}

# Every macro fixed inside the core, clear of the others
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} \
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] \
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
