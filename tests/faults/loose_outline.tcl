# =============================================================================
# loose_outline.tcl : floorplan log of an outline at 60% utilization
# =============================================================================
# deliberate test bug: a copy of the partition's floorplan log whose outline
# derivation asks for 60% and a core sized to it.
# Usage: tclsh loose_outline.tcl SOURCE.log DESTINATION.log
lassign $argv source destination
set stream [open $source]
set text   [read $stream]
close $stream
regsub -line {^(\s*utilization\s+)[0-9.]+$} $text {\10.60} text
regsub -line {^(\s*core\s+)[0-9.]+ x [0-9.]+ um} $text {\172.576 x 87.480 um} text
file mkdir [file dirname $destination]
set stream [open $destination w]
puts -nonewline $stream $text
close $stream
