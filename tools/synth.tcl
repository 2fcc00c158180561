# =============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# =============================================================================
proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells first, since the first library sets the units (ps, fF).
# The macro models are in ns and pF and are read last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Fractional drives crowd pin access on M1, as in the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every register needs a scan twin for the swap after the floorplan:
# DFFHQx4, the set/reset flop, falling-edge flops and latches have none.
set_dont_use {SDF* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*}

# Clock gates come only from the clock_gate wrapper.
set_dont_use {ICG*}
unset_dont_use {ICGx2_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach box [setting SYNTH_BLACKBOX] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[setting SYNTH_RTL]

# Registers keep their names and stored polarity, and constant or equal
# registers stay, so that the sign-off comparison with the RTL can pair
# every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set resets [setting SYNTH_RESETS]
if {[llength $resets]} {
  set_reset_inputs $resets
}

set_thread_count 4

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Paths get a share beyond the constraints' derate (5% unless the level
# asks less), so that placement starts with room on the one-cycle loop.
set_layout_estimate -figures [list derate [setting SYNTH_DERATE 0.05]]
synthesize -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results               > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate              > $out/estimate.rpt
report_cell_usage            > $out/cells.rpt
report_memories              > $out/memories.rpt

# Threshold mix over standard cells, without macros and black boxes
array set count {L 0 R 0 SL 0}
set cells       0
set flops       0
set gates       0
set area        0.0
set macro_area  0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
  incr count($vt)
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
}
set slvt_share [expr {$cells ? double($count(SL)) / $cells : 0.0}]

set figures [open $out/figures.rpt w]
puts $figures [format "%-16s %s"   top            $top]
puts $figures [format "%-16s %d"   cells          $cells]
puts $figures [format "%-16s %.1f" area_um2       $area]
puts $figures [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $figures [format "%-16s %d"   flops          $flops]
puts $figures [format "%-16s %d"   clock_gates    $gates]
puts $figures [format "%-16s %d"   lvt_cells      $count(L)]
puts $figures [format "%-16s %d"   rvt_cells      $count(R)]
puts $figures [format "%-16s %d"   slvt_cells     $count(SL)]
puts $figures [format "%-16s %.3f" slvt_share     $slvt_share]
puts $figures [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
puts $figures [format "%-16s %.1f" tns_ps         [total_negative_slack -max]]
close $figures

# The specification's limit on the SLVT share of cells
set slvt_max 0.35
if {$slvt_share > $slvt_max} {
  puts stderr "SLVT share [format %.3f $slvt_share] is above $slvt_max"
  exit 1
}
