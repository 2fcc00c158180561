# =============================================================================
# pdn.tcl : top supply grid from M1 rails to M9 bump straps
# =============================================================================
read_db $::env(RESULTS_DIR)/../floorplan/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M9 straps carry the bump sites, so they are the top's supply pins. M8 and
# M9 hold no signal wires, so both are filled with 1.6 um straps at the
# wide-metal spacing of 1.0 um: a 40 um bump then spreads its current over
# a mesh of about 1.3 ohm a square per net instead of over single straps.
# The V6 and V8 cut pitches keep the kit's via spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.040 -pitch 4.320  -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.062 -pitch 2.700  -offset 1.250
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.200  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.200  -offset 2.000

# The rails of the east strip end at the partitions' halo, and the core's
# first VDD strap there stands 3.5 um east of it, so the strip's clock leaf
# buffers at its west edge hang on dead-end rails. Where EAST_STRIP_STRAP
# is set, one more VDD strap on M5 runs over the strip's westmost sites,
# three sites in from the rows' west end, where each rail of the strip
# meets it; the VSS strap of the core pattern beside it stands 0.44 um east.
if {[info exists ::env(EAST_STRIP_STRAP)] && $::env(EAST_STRIP_STRAP)} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set east   0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "meter_partition"} {
      set east [expr {max($east, [[$inst getBBox] xMax] / double($dbu))}]
    }
  }
  if {$east == 0} { error "EAST_STRIP_STRAP is set, but the floorplan holds no partition" }

  # West end of the rows that begin east of the partitions
  set rows_west {}
  foreach row [$block getRows] {
    set x [expr {[[$row getBBox] xMin] / double($dbu)}]
    if {$x >= $east && ($rows_west eq "" || $x < $rows_west)} { set rows_west $x }
  }
  if {$rows_west eq ""} { error "EAST_STRIP_STRAP is set, but no row begins east of the partitions" }

  set site   [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set centre [expr {$rows_west + 3 * $site}]
  set offset [expr {$centre - $core_x}]
  puts [format "east strip strap: partitions end at %.3f um, rows at %.3f um, VDD strap centred at %.3f um" \
    $east $rows_west $centre]
  add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 4.320 -offset $offset -nets VDD -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Each partition offers its supply on M6 straps, reached from M7.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells meter_partition \
  -orient R0 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# -----------------------------------------------------------------------------
# Counter banks
# -----------------------------------------------------------------------------
# Each bank draws about 11 mA through its M4 rails, so its own grid doubles
# the M5 straps and adds M7 straps at a quarter of the core's pitch; the core
# M6 straps cross it at 2.7 um and tie the two.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient R0 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.420 -pitch 1.080 -offset 0.600
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.806 -pitch 2.700 -offset 0.800
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
