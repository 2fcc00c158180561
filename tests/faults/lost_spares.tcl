# =============================================================================
# lost_spares.tcl : partition layout with most spare groups removed
# =============================================================================
# deliberate test bug: every spare group but the first three is removed in
# place from the partition layout, far under the share and out of reach of
# most flops.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group >= 3} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(FAULT_DB)
