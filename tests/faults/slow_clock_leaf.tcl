# =============================================================================
# slow_clock_leaf.tcl : the P0 header's clock leaf with ten times its wire
# =============================================================================
# deliberate test bug: the clock net that reaches most of the P0 header
# registers, a port-register leaf behind a gate copy, gets ten times its
# resistance and capacitance, in place in the partition's parasitics.
# Usage: tclsh slow_clock_leaf.tcl PARASITICS.spef
lassign $argv file
set stream [open $file]
set text   [read $stream]
close $stream

# Name-map indices of the header registers
set header {}
foreach {-> index} [regexp -all -inline -line {^\*(\d+) p0_header\\\[\d+\\\]\S*$} $text] {
  dict set header $index 1
}
if {[dict size $header] == 0} {
  error "no P0 header register in $file"
}

# The net whose connections hold most of their clock pins
set best  ""
set most  0
set net   ""
set count 0
foreach line [split $text \n] {
  if {[string match "*D_NET *" $line]} {
    if {$count > $most} {
      set most $count
      set best $net
    }
    set net   [lindex $line 1]
    set count 0
  } elseif {[regexp {^\*I \*(\d+):CLK } $line -> index] && [dict exists $header $index]} {
    incr count
  }
}
if {$count > $most} {
  set most $count
  set best $net
}
if {$best eq ""} {
  error "no clock net reaches the P0 header registers in $file"
}

set output {}
set inside 0
foreach line [split $text \n] {
  if {[string match "*D_NET *" $line]} {
    set inside [expr {[lindex $line 1] eq $best}]
  }
  if {$inside && [regexp {^(\d+ \S+( \S+)?) ([0-9.eE+-]+)$} $line -> head -> value]} {
    set line "$head [expr {10.0 * $value}]"
  }
  lappend output $line
}
set stream [open $file w]
puts -nonewline $stream [join $output \n]
close $stream
puts "slowed clock net $best, which reaches $most P0 header registers"
