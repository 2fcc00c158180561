# =============================================================================
# utilization.tcl : starting utilization from the outline derivation
# =============================================================================
# Usage: tclsh utilization.tcl FLOORPLAN_LOG
lassign $argv log
set target    53.0
set tolerance 1.0

if {![file readable $log]} {
  puts "FAIL starting utilization: log $log can't be read"
  exit 1
}
set stream [open $log]
set text   [read $stream]
close $stream

# Outline derivation
set fields {
  cells       {^\s*cells\s+([0-9.]+) um2( \(.*\))?$}
  scan        {^\s*scan twins\s+([0-9.]+) um2$}
  macros      {^\s*macros\s+([0-9.]+) um2( \(.*\))?$}
  utilization {^\s*utilization\s+([0-9.]+)$}
  core        {^\s*core\s+([0-9.]+ x [0-9.]+) um}
}
set derivation [dict create]
dict for {name pattern} $fields {
  if {![regexp -line $pattern $text -> value]} {
    puts "FAIL starting utilization: no '$name' line in the outline derivation of $log"
    exit 1
  }
  dict set derivation $name $value
}
lassign [dict get $derivation core] width by height
set placed    [expr {[dict get $derivation cells] + [dict get $derivation scan] + [dict get $derivation macros]}]
set core_area [expr {$width * $height}]
set asked     [expr {100.0 * [dict get $derivation utilization]}]
set reached   [expr {100.0 * $placed / $core_area}]

# Rows and sites are rounded up, so the outline reached lies a little under
# the figure asked for.
puts [format "Starting utilization: %.1f um2 of cells, scan twins and macros in %.3f x %.3f um" \
  $placed $width $height]
set passed [expr {abs($asked - $target) < 0.01 && $reached <= $target + 0.05 && $reached >= $target - $tolerance}]
puts [format "%s starting utilization %.2f%% (asked %.1f%%)  limit %.1f%% within %.1f point" \
  [expr {$passed ? "PASS" : "FAIL"}] $reached $asked $target $tolerance]
exit [expr {!$passed}]
