# =============================================================================
# remove_ports.tcl : copy of a netlist without the named output ports
# =============================================================================
# The stitched scan outputs have no counterpart in the RTL, so they are
# turned into plain wires of the top module in a copy of the netlist.

lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*;" $text span]} {
  puts stderr "remove_ports: module $top not found in $source"
  exit 1
}
lassign $span start header_end
set header [string range $text $start $header_end]

foreach port $ports {
  set pattern "\[,(\]\\s*$port\\s*(?=\[,)\])"
  if {![regexp $pattern $header]} {
    puts stderr "remove_ports: $port is not a port of $top"
    exit 1
  }
  regsub -all "(\\(\\s*)$port\\s*,\\s*" $header {\1} header
  regsub -all ",\\s*$port\\s*(?=\[,)\])" $header {} header
  set declaration "\\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub $declaration $text "\n\\1wire\\2 $port;" text]} {
    puts stderr "remove_ports: no output declaration of $port in $source"
    exit 1
  }
}

regexp -indices "module\\s+$top\\s*\\(\[^;\]*;" $text span
lassign $span start header_end
set text [string replace $text $start $header_end $header]

set file [open $target w]
puts -nonewline $file $text
close $file
