# =============================================================================
# read_constraints.tcl : constraints read so that any warning fails
# =============================================================================
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -line {^\[(WARNING|ERROR)} $sdc_messages]} {
  error "the constraints name objects that the design lacks"
}
