# =============================================================================
# scan.tcl : flops swapped for scan flops
# =============================================================================
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(RESULTS_DIR)/../pdn/pdn.odb
source $flow_dir/liberty.tcl

source $flow_dir/scan_swap.tcl
global_connect

write_db  $::env(RESULTS_DIR)/scan.odb
write_def $::env(RESULTS_DIR)/scan.def
