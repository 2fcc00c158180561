# =============================================================================
# scan_enable_tree.tcl : nets and loads of the scan_en buffer tree
# =============================================================================

# Nets from the scan_en port through every buffer and inverter, and the
# pins that they end on
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm scan_en] getNet]]
  set tree  {}
  set loads {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $tree $loads]
}

# Worst slew over the loads, and the pin that has it
proc scan_enable_worst {loads} {
  set worst 0.0
  set where ""
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}
