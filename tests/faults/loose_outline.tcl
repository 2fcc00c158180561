# =============================================================================
# loose_outline.tcl : floorplan log of an outline at 60% utilization
# =============================================================================
# deliberate test bug: the outline derivation in the partition's floorplan
# log is changed in place to ask for 60% and a core sized to it.
# Usage: tclsh loose_outline.tcl FLOORPLAN.log
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream
regsub -line {^(\s*utilization\s+)[0-9.]+$} $text {\10.60} text
regsub -line {^(\s*core\s+)[0-9.]+ x [0-9.]+ um} $text {\172.576 x 87.480 um} text
set stream [open $file w]
puts -nonewline $stream $text
close $stream
