# =============================================================================
# broken_chain.tcl : netlist with one scan input tied low
# =============================================================================
# deliberate test bug: a copy of the partition netlist in which the scan
# input of the hundredth chain flop is tied low, which cuts its chain.
# Usage: tclsh broken_chain.tcl SOURCE.v DESTINATION.v
lassign $argv source destination
set stream [open $source]
set text   [read $stream]
close $stream
set output {}
set count  0
set flop   ""
foreach line [split $text \n] {
  regexp {^\s*SDFH\w+\s+(\S+)} $line -> flop
  if {![string match *spare_* $flop] && [regexp {^(\s*\.SI\()[^)]+(\).*)$} $line -> head tail]} {
    incr count
    if {$count == 100} {
      set line "${head}1'b0$tail"
    }
  }
  lappend output $line
}
if {$count < 100} {
  error "fewer than 100 chain flops in $source"
}
file mkdir [file dirname $destination]
set stream [open $destination w]
puts -nonewline $stream [join $output \n]
close $stream
