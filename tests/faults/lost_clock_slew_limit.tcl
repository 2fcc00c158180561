# =============================================================================
# lost_clock_slew_limit.tcl : constraints without their clock path slew limit
# =============================================================================
# deliberate test bug: the set_max_transition -clock_path line is removed in
# place from a mode's constraints.
# Usage: tclsh lost_clock_slew_limit.tcl CONSTRAINTS.sdc
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream
if {![regsub -all -line {^\s*set_max_transition\s.*-clock_path.*\n} $text {} text]} {
  error "no clock path slew limit in $file"
}
set stream [open $file w]
puts -nonewline $stream $text
close $stream
