# =============================================================================
# slow_clock_leaf.tcl : one clock leaf with four times its wire
# =============================================================================
# deliberate test bug: one leaf net of the clock tree gets four times its
# resistance and capacitance, in place in the partition's parasitics.
# Usage: tclsh slow_clock_leaf.tcl PARASITICS.spef
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream
if {![regexp -line {^\*(\d+) clknet_leaf_0_clk$} $text -> index]} {
  error "no clock leaf net in $file"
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
set stream [open $file w]
puts -nonewline $stream [join $output \n]
close $stream
