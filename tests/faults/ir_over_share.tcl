# =============================================================================
# ir_over_share.tcl : top sign-off report with 1.9% static drop
# =============================================================================
# deliberate test bug: a copy of the top's sign-off report whose static drop
# is raised to 1.9%, so that the two levels together pass 2%.
# Usage: tclsh ir_over_share.tcl SOURCE.json DESTINATION.json
lassign $argv source destination
set stream [open $source]
set text   [read $stream]
close $stream
if {![regsub {("ir_drop_pct"\s*:\s*)[0-9.eE+-]+} $text {\11.9} text]} {
  error "no ir_drop_pct in $source"
}
file mkdir [file dirname $destination]
set stream [open $destination w]
puts -nonewline $stream $text
close $stream
