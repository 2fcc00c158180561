# =============================================================================
# ir_over_share.tcl : top sign-off report with 2% static drop
# =============================================================================
# deliberate test bug: the static drop in the top's sign-off report is
# raised in place to the whole 2% of both levels, so that any drop in the
# partition takes the sum over.
# Usage: tclsh ir_over_share.tcl REPORT.json
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream
if {![regsub -all {("ir_drop_pct"\s*:\s*)[0-9.eE+-]+} $text {\12.0} text]} {
  error "no ir_drop_pct in $file"
}
set stream [open $file w]
puts -nonewline $stream $text
close $stream
