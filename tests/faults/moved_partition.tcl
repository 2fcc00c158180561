# =============================================================================
# moved_partition.tcl : top layout with one partition moved north
# =============================================================================
# deliberate test bug: u_partition0 is moved in place 8 um further north in
# the top layout, which widens the channel below it to 13.4 um.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set inst  [$block findInst u_partition0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 8 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus FIRM
write_db $::env(FAULT_DB)
