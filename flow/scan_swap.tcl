# =============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# =============================================================================
# The kit has no scan flop with Q, so DFFHQNxN becomes SDFHxN of the same
# drive and threshold, and any other flop stops the run.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }

  # The twin has more pins, so the instance is made anew under its name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan flops: $swapped swapped"
