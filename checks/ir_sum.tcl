# =============================================================================
# ir_sum.tcl : static drop of partition and top added
# =============================================================================
# Usage: tclsh ir_sum.tcl PARTITION_REPORT TOP_REPORT
package require json
set limit 2.0

set drops {}
foreach report $argv {
  if {![file readable $report]} {
    puts "FAIL IR drop sum: sign-off report $report is missing"
    exit 1
  }
  set stream [open $report]
  if {[catch {json::json2dict [read $stream]} run]} {
    close $stream
    puts "FAIL IR drop sum: $report can't be read: $run"
    exit 1
  }
  close $stream
  if {![dict exists $run figures ir_drop_pct] || ![string is double -strict [dict get $run figures ir_drop_pct]]} {
    puts "FAIL IR drop sum: $report has no figure ir_drop_pct"
    exit 1
  }
  set drop [dict get $run figures ir_drop_pct]
  puts [format "  %-16s %6.3f%%  (%s, verdict %s)" [dict get $run name] $drop $report [dict get $run verdict]]
  lappend drops $drop
}
if {[llength $drops] != 2} {
  puts "FAIL IR drop sum: two reports are needed, partition and top"
  exit 1
}
set total [tcl::mathop::+ {*}$drops]
set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
puts [format "%s IR drop sum %.3f%%  limit %.1f%%" $verdict $total $limit]
exit [expr {$verdict ne "PASS"}]
