# =============================================================================
# vt_mix.tcl : threshold voltage shares of a level's standard cells
# =============================================================================
# Usage: tclsh vt_mix.tcl LEVEL NETLIST
lassign $argv level netlist
set slvt_limit 35.0

if {![file readable $netlist]} {
  puts "FAIL Vt mix of $level: netlist $netlist can't be read"
  exit 1
}
set stream [open $netlist]
set text   [read $stream]
close $stream

# Cells by flavour
# Physical cells carry no logic and are left out of the count.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set flavours {L LVT R RVT SL SLVT}
set unknown {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $text] {
  if {$master in {module input output inout wire assign} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    dict incr counts [dict get $flavours $suffix]
  } elseif {![regexp {^(fake\w+|meter_\w+)$} $master]} {
    lappend unknown $master
  }
}
if {[llength $unknown]} {
  puts "FAIL Vt mix of $level: [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 3]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL Vt mix of $level: no standard cell in $netlist"
  exit 1
}

set shares [dict map {flavour count} $counts {expr {100.0 * $count / $total}}]
puts [format "Vt mix of %s: %d cells in %s" $level $total $netlist]
dict for {flavour share} $shares {
  puts [format "  %-5s %7d  %5.1f%%" $flavour [dict get $counts $flavour] $share]
}
set slvt [dict get $shares SLVT]
set verdict [expr {$slvt <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share %.1f%%  limit %.1f%%" $verdict $slvt $slvt_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
