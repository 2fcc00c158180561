# =============================================================================
# moved_partition.tcl : top layout with one partition moved south
# =============================================================================
# deliberate test bug: u_partition1 is moved in place 4 um further south in
# the top layout, which widens the channel above it to 14 um.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set inst  [$block findInst u_partition1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 4 * [$block getDbUnitsPerMicron]}]
$inst setPlacementStatus FIRM
write_db $::env(FAULT_DB)
