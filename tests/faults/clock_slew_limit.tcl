# =============================================================================
# clock_slew_limit.tcl : constraints with a clock path slew limit
# =============================================================================
# deliberate test bug: a copy of the partition's functional constraints with
# a clock path slew limit of 20 ps, which no clock tree of the kit meets.
# Usage: tclsh clock_slew_limit.tcl DESTINATION_FOLDER
lassign $argv destination
file mkdir $destination
foreach name {meter_partition.func.sdc meter_partition.ports.sdc derates.sdc} {
  file copy -force constraints/$name $destination/$name
}
set file   $destination/meter_partition.func.sdc
set stream [open $file]
set text   [read $stream]
close $stream
regsub -line {^create_clock -name clk .*$} $text "&\nset_max_transition 20 -clock_path \[get_clocks clk\]" text
set stream [open $file w]
puts -nonewline $stream $text
close $stream
