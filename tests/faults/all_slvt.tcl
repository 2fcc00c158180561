# =============================================================================
# all_slvt.tcl : netlist with every RVT cell swapped to SLVT
# =============================================================================
# deliberate test bug: every RVT cell of a netlist is replaced in place by
# its SLVT twin, taking SLVT far over its share.
# Usage: tclsh all_slvt.tcl NETLIST.v
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream
regsub -all -line {^(\s*\w+)_ASAP7_75t_R(\s)} $text {\1_ASAP7_75t_SL\2} text
set stream [open $file w]
puts -nonewline $stream $text
close $stream
