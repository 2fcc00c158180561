# =============================================================================
# logic_in_scan_enable.tcl : top layout with a scan_en buffer made an AND2
# =============================================================================
# deliberate test bug: behind the input buffer of scan_en, the first buffer
# by name is replaced in place by an AND2 of the same name whose second
# input is tied to its first, so that its branch still carries scan_en.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Buffers one level behind the input buffer
set port_net [[$block findBTerm scan_en] getNet]
set trunk    {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set trunk [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$trunk eq ""} {
  puts "FAIL no input buffer on scan_en"
  exit 1
}
set names {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    lappend names [[$iterm getInst] getName]
  }
}
if {[llength $names] == 0} {
  puts "FAIL no buffer behind the input buffer of scan_en"
  exit 1
}

# The swap
set buffer [$block findInst [lindex [lsort $names] 0]]
set name   [$buffer getName]
set output [[$buffer findITerm Y] getNet]
set orient [$buffer getOrient]
lassign [$buffer getLocation] x y
odb::dbInst_destroy $buffer

set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] $name]
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $trunk
[$gate findITerm B] connect $trunk
[$gate findITerm Y] connect $output
puts "replaced $name by AND2x2_ASAP7_75t_R on [$trunk getName]"
write_db $::env(FAULT_DB)
