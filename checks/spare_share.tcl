# =============================================================================
# spare_share.tcl : spare cell share of area and reach
# =============================================================================
set level      $::env(CHECK_LEVEL)
set share_low  1.5
set share_high 2.5
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Cell area, physical cells and memories aside
set cell_area  0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} \
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0} {
  puts "FAIL spare share of $level: no standard cell in $::env(CHECK_DB)"
  exit 1
}
set share  [expr {100.0 * $spare_area / $cell_area}]
set shared [expr {$share >= $share_low && $share <= $share_high}]
puts [format "%s spare share %.2f%% (%d cells, %.1f of %.1f um2)  limit %.1f%% to %.1f%%" \
  [expr {$shared ? "PASS" : "FAIL"}] $share $spare_cells $spare_area $cell_area $share_low $share_high]

# Reach, by the placement flow's own check
set ::env(SPARE_LIMIT) 25
set reached [expr {![catch {source $flow_dir/spare_check.tcl} message]}]
puts [format "%s spare reach  limit %d um%s" [expr {$reached ? "PASS" : "FAIL"}] $::env(SPARE_LIMIT) \
  [expr {$reached ? "" : ": $message"}]]

if {!$shared || !$reached} {
  puts "SPARE CELLS FAIL for $level"
  exit 1
}
puts "SPARE CELLS PASS for $level"
