# =============================================================================
# slow_clock_leaf.tcl : one clock leaf with four times its wire
# =============================================================================
# deliberate test bug: a copy of the partition's parasitics in which one leaf
# net of the clock tree has four times its resistance and capacitance.
# Usage: tclsh slow_clock_leaf.tcl SOURCE.spef DESTINATION.spef
lassign $argv source destination
set stream [open $source]
set text   [read $stream]
close $stream
if {![regexp -line {^\*(\d+) clknet_leaf_0_clk$} $text -> index]} {
  error "no clock leaf net in $source"
}
set output {}
set inside 0
foreach line [split $text \n] {
  if {[string match "*D_NET *" $line]} {
    set inside [expr {[lindex $line 1] eq "*$index"}]
  }
  if {$inside && [regexp {^(\d+ \S+( \S+)?) ([0-9.eE+-]+)$} $line -> head -> value]} {
    set line "$head [expr {4.0 * $value}]"
  }
  lappend output $line
}
file mkdir [file dirname $destination]
set stream [open $destination w]
puts -nonewline $stream [join $output \n]
close $stream
