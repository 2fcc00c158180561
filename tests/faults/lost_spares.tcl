# =============================================================================
# lost_spares.tcl : partition layout with most spare groups removed
# =============================================================================
# deliberate test bug: a copy of the partition layout that keeps only the
# first three spare groups, far under the share and out of reach of most
# flops.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group >= 3} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(FAULT_DESTINATION)
