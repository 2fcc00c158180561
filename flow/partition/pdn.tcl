# =============================================================================
# pdn.tcl : partition supply grid from M1 rails to M6 pins
# =============================================================================
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(RESULTS_DIR)/../floorplan/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M6 straps are the partition's supply pins, so the top can drop onto them
# from M7 anywhere over the block. The straps are wide and close because the
# partition's share of the static drop is 0.5%: 0.12 um on M5 at 4.32 um and
# 0.288 um on M6 at 5.4 um left 1.4% beside the state banks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.864 -pitch 2.160 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 2.124 -pitch 5.400 -offset 1.250 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Memory grids
# -----------------------------------------------------------------------------
# The memories' own supply bars run east-west on M4 and are joined to M6 by
# M5 straps over each memory. A floorplan that mirrors memories about the x
# axis names every orientation it uses.
set memory_orientations [expr {[info exists ::env(MEMORY_ORIENTATIONS)] ? $::env(MEMORY_ORIENTATIONS) : {R0 MY}}]
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -orient $memory_orientations -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.960 -pitch 2.160 -offset 0.600
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
