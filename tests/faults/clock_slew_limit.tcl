# =============================================================================
# clock_slew_limit.tcl : constraints with a clock path slew limit
# =============================================================================
# deliberate test bug: a clock path slew limit of 20 ps, which no clock tree
# of the kit meets, is added in place to the partition's functional
# constraints.
# Usage: tclsh clock_slew_limit.tcl CONSTRAINTS.sdc
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream
if {![regsub -line {^create_clock -name clk .*$} $text "&\nset_max_transition 20 -clock_path \[get_clocks clk\]" text]} {
  error "no create_clock of clk in $file"
}
set stream [open $file w]
puts -nonewline $stream $text
close $stream
