# =============================================================================
# endpoint_margins.tcl : extra setup margin where revision A1 loses slack
# =============================================================================
# Each row of the table names a register, clock gate or memory and the
# margin that A0 keeps at its inputs beyond the clock's own uncertainty.
# The margin is set as setup uncertainty on the cell's clock pins, for
# repair alone: the final stage and sign-off read the constraints without
# it. A clock gate's copies, which placement makes anew, take the margin of
# their original.
set clock_setup_uncertainty 25
set margins [dict create]
set table [open $::env(ENDPOINT_MARGINS)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] register a0_slack a1_slack loss margin
  regsub {_clone[0-9]+$} $register "" register
  if {![dict exists $margins $register] || [dict get $margins $register] < $margin} {
    dict set margins $register $margin
  }
}
close $table

set margin_pins 0
dict for {register margin} $margins {
  set cells [get_cells -quiet [list $register "$register\$*" "${register}_clone*"]]
  if {![llength $cells]} {
    error "endpoint margin: $register matches no cell"
  }
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $margin}] $pin
        incr margin_pins
      }
    }
  }
}
puts "Endpoint margins: [dict size $margins] registers, gates and memories, $margin_pins clock pins"
