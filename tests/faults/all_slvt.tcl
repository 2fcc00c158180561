# =============================================================================
# all_slvt.tcl : netlist with every RVT cell swapped to SLVT
# =============================================================================
# deliberate test bug: a copy of a netlist in which every RVT cell is
# replaced by its SLVT twin, taking SLVT far over its share.
# Usage: tclsh all_slvt.tcl SOURCE.v DESTINATION.v
lassign $argv source destination
set stream [open $source]
set text   [read $stream]
close $stream
regsub -all -line {^(\s*\w+)_ASAP7_75t_R(\s)} $text {\1_ASAP7_75t_SL\2} text
file mkdir [file dirname $destination]
set stream [open $destination w]
puts -nonewline $stream $text
close $stream
