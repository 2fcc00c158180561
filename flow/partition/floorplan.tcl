# =============================================================================
# floorplan.tcl : partition outline, memories, pins and taps
# =============================================================================
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lef.tcl
source $flow_dir/liberty.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
source $flow_dir/read_constraints.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Flops are counted at the area of their scan twins, which replace them in the
# next stage, so the utilization holds for the design as it is placed.
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect_ratio $::env(CORE_ASPECT_RATIO)
set core_space   $::env(CORE_MARGIN)
set row_height   0.270
set site_width   0.054

set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set rows        [expr {2 * int(ceil(sqrt($core_area * $aspect_ratio) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {4 * int(ceil($core_area / $core_height / $site_width / 4.0))}]

# A later release keeps the outline that the pins and views were handed off
# with. The derivation above is then only reported, and the starting
# utilization is measured on the outline kept.
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  puts [format "Outline kept at %d rows and %d sites, where %d rows and %d sites were derived" \
    $::env(CORE_ROWS) $::env(CORE_SITES) $rows $sites]
  set rows        $::env(CORE_ROWS)
  set core_height [expr {$rows * $row_height}]
  set sites       $::env(CORE_SITES)
}
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_space}]
set die_height  [expr {$core_height + 2 * $core_space}]

puts "Outline derivation"
puts [format "  cells            %9.1f um2" $cell_area]
puts [format "  scan twins       %9.1f um2" $scan_area]
puts [format "  macros           %9.1f um2" $macro_area]
puts [format "  utilization      %9.2f"     $utilization]
puts [format "  core area        %9.1f um2" $core_area]
puts [format "  height / width   %9.2f"     $aspect_ratio]
puts [format "  core             %9.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts [format "  die              %9.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $core_space
set core_ly $core_space
set core_ux [expr {$core_space + $core_width}]
set core_uy [expr {$core_space + $core_height}]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# Memory pins are all on the west side of the master, so R0 faces them west
# and MY faces them east, and every memory faces the logic between the
# columns. The pins sit on M4 tracks only with the origin on the M4 pitch, so
# each memory is moved inward to that pitch, within one track of its edge.
set pin_pitch 0.048
proc inward {y direction} {
  upvar pin_pitch pitch
  set steps [expr {$y / $pitch}]
  return [expr {$pitch * ($direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6))}]
}

# Rate tables: table 0 north, table 1 south, west half. The strip west of
# them gives descriptor pins beside a table room to climb over it on M5 and M6.
set input_strip  8.0
set rate_tables  [instances_of fakeram_256x64]
set table_master [[$block findInst [lindex $rate_tables 0]] getMaster]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_x      [expr {$core_lx + $input_strip}]
place_macro -macro_name [lindex $rate_tables 0] -orientation MY -exact \
  -location [list $table_x [inward [expr {$core_uy - $table_height}] down]]
place_macro -macro_name [lindex $rate_tables 1] -orientation MY -exact \
  -location [list $table_x [inward $core_ly up]]

# State banks: banks 0 and 1 north, 2 and 3 south, east half. The channel in
# front of the eastern bank holds its hold buffers and escape routes.
set bank_channel 6.48
set state_banks  [instances_of fakeregfile_128x64]
set bank_master  [[$block findInst [lindex $state_banks 0]] getMaster]
set bank_width   [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height  [expr {[$bank_master getHeight] / double($dbu)}]
set bank_east    [expr {$core_ux - $bank_width}]
set bank_west    [expr {$bank_east - $bank_channel - $bank_width}]

# An M5 track right over a pin column draws the router onto the pins from
# above, and neighbouring pins then short on that track. The western banks
# take the eastern banks' offset from the M5 tracks, which keeps their pins
# between two tracks.
set m5_pitch     0.048
set bank_west    [expr {round(1000 * ($bank_west + fmod($bank_east - $bank_west, $m5_pitch))) / 1000.0}]
set bank_north   [inward [expr {$core_uy - $bank_height}] down]
set bank_south   [inward $core_ly up]
foreach {name x y} [list \
    [lindex $state_banks 0] $bank_west $bank_north \
    [lindex $state_banks 1] $bank_east $bank_north \
    [lindex $state_banks 2] $bank_west $bank_south \
    [lindex $state_banks 3] $bank_east $bank_south] {
  place_macro -macro_name $name -orientation R0 -exact -location [list $x $y]
}

foreach name [concat $rate_tables $state_banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin is on M4, since M6 carries the supply pins to the edges.
set pin_layer   M4
set track_pitch 0.048
set track_start 0.012

proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc place_edge_pins {names x y_north y_south} {
  upvar pin_layer layer track_pitch pitch track_start start
  set step [expr {($y_north - $y_south) / max(1, [llength $names] - 1)}]
  set y $y_north
  foreach name $names {
    set track [expr {round(($y - $start) / $pitch)}]
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list $x [expr {$start + $track * $pitch}]]
    set y [expr {$y - $step}]
  }
}

# Descriptors on the west edge, north to south in the parser's order
set west_pins {}
foreach field {desc_valid desc_meter* desc_port* desc_length* desc_header*} {
  lappend west_pins {*}[port_bits $field]
}
place_edge_pins $west_pins 0 [expr {$die_height - 2.0}] 2.0

# Configuration, clock, scan and results on the east edge between the banks
set east_north [expr {$bank_north - 2.0}]
set east_south [expr {$bank_south + $bank_height + 2.0}]
set east_pins {}
foreach field {cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en scan_in* \
               clk rst_n \
               scan_out* cfg_ack cfg_rdata* res_valid res_color* res_meter* res_port* res_bytes*} {
  lappend east_pins {*}[port_bits $field]
}
place_edge_pins $east_pins $die_width $east_north $east_south

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
