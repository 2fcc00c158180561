# =============================================================================
# scan_enable_slew.tcl : scan_en tree slew against the flow's target
# =============================================================================
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set target   $::env(SCAN_ENABLE_SLEW)

read_db $::env(CHECK_DB)
source $flow_dir/liberty.tcl
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![file readable $::env(CHECK_SPEF)]} {
  puts "FAIL parasitics $::env(CHECK_SPEF) can't be read"
  exit 1
}
read_spef $::env(CHECK_SPEF)
puts "scan enable of $::env(CHECK_LEVEL) at $::env(CORNERS), parasitics: $::env(CHECK_SPEF)"

# The enable is held constant in both modes, so its slew is only timed with
# the case analysis taken off.
unset_case_analysis [get_ports scan_en]
source $flow_dir/scan_enable_tree.tcl
lassign [scan_enable_tree] nets loads
if {[llength $loads] == 0} {
  puts "FAIL no load found on scan_en"
  exit 1
}

# The tree is walked through buffers and inverters only, so a branch behind
# any other cell would go unjudged. Every other load must be the scan enable
# pin of a flop, a clock gate or a partition.
set unwalked 0
foreach pin $loads {
  set iterm  [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set name   [[$iterm getMTerm] getName]
  if {![$master isSequential] || $name ni {SE scan_en}} {
    puts "FAIL scan_en reaches [[$iterm getInst] getName] ([$master getName]) at pin $name,\
      which is neither a buffer, an inverter nor a scan enable pin"
    incr unwalked
  }
}

set over 0
foreach pin $loads {
  if {[get_property $pin slew_max] > $target} {
    incr over
  }
}
lassign [scan_enable_worst $loads] worst where
set failed  [expr {$over + $unwalked}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%-4s scan_en slew %6.1f ps  limit %5.1f ps  %d loads on %d nets, %d over, %d not walked, worst %s" \
  $verdict $worst $target [llength $loads] [llength $nets] $over $unwalked $where]
puts "SCAN ENABLE $verdict"
exit [expr {$failed ? 1 : 0}]
