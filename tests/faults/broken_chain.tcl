# =============================================================================
# broken_chain.tcl : netlist with one scan input tied low
# =============================================================================
# deliberate test bug: the scan input of the hundredth chain flop of the
# partition netlist is tied low in place, which cuts its chain.
# Usage: tclsh broken_chain.tcl NETLIST.v
lassign $argv file
set stream [open $file]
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
  error "fewer than 100 chain flops in $file"
}
set stream [open $file w]
puts -nonewline $stream [join $output \n]
close $stream
