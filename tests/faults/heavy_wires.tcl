# =============================================================================
# heavy_wires.tcl : partition parasitics with every wire twice as heavy
# =============================================================================
# deliberate test bug: every resistance and capacitance of the partition's
# parasitics is doubled in place, so that paths inside the partitions miss
# setup in the flat timing of the top.
# Usage: tclsh heavy_wires.tcl PARASITICS.spef
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream
set output {}
set inside 0
foreach line [split $text \n] {
  if {[string match "*D_NET *" $line]} {
    set inside 1
  }
  if {$inside && [regexp {^(\d+ \S+( \S+)?) ([0-9.eE+-]+)$} $line -> head -> value]} {
    set line "$head [expr {2.0 * $value}]"
  }
  lappend output $line
}
set stream [open $file w]
puts -nonewline $stream [join $output \n]
close $stream
