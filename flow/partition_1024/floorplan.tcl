# =============================================================================
# floorplan.tcl : outline, memories, pins and taps of the 1,024-meter partition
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
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# -----------------------------------------------------------------------------
# Areas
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

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_space  $::env(CORE_MARGIN)
set row_height  0.270
set site_width  0.054
set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# -----------------------------------------------------------------------------
# Aspect from the macros' fit and the west pins
# -----------------------------------------------------------------------------
set rate_tables  [instances_of fakeram_256x64]
set state_banks  [instances_of fakeregfile_128x64]
set table_master [[$block findInst [lindex $rate_tables 0]] getMaster]
set bank_master  [[$block findInst [lindex $state_banks 0]] getMaster]
set table_width  [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set bank_width   [microns [$bank_master getWidth]]
set bank_height  [microns [$bank_master getHeight]]

set input_strip  8.0
set channel      6.48
set pin_margin   2.0
set west_pins {}
foreach field {desc_valid desc_meter* desc_port* desc_length* desc_header*} {
  lappend west_pins {*}[port_bits $field]
}

# Each half of the core holds one row of macros across: the input strip and
# a table pair with its channel in the west, four banks and their three
# channels in the east.
set pair_columns [expr {[llength $rate_tables] / 2}]
set bank_columns [expr {[llength $state_banks] / 2}]
set west_fit     [expr {$input_strip + $pair_columns * $table_width + ($pair_columns - 1) * $channel}]
set east_fit     [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $channel}]
set least_width  [expr {2.0 * max($west_fit, $east_fit)}]

# The west pins keep release 1.4's spacing of about 0.33 um at least, seven
# M4 tracks, at which its input strip routed.
set west_pitch   [expr {7 * 0.048}]
set pins_height  [expr {([llength $west_pins] - 1) * $west_pitch + 2 * ($pin_margin - $core_space)}]
set least_height [expr {max($pins_height, 2.0 * $table_height, 2.0 * $bank_height)}]

# The squarest core that fits both, for the shortest wires from the
# descriptor pins to the banks
set tallest      [expr {$core_area / ($least_width * $least_width)}]
set flattest     [expr {$least_height * $least_height / $core_area}]
if {$flattest > $tallest} {
  error [format "no outline of %.1f um2 fits %.2f um across and %.2f um high" $core_area $least_width $least_height]
}
set aspect_ratio [expr {min(max(1.0, $flattest), $tallest)}]

set rows        [expr {2 * int(ceil(sqrt($core_area * $aspect_ratio) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {4 * int(ceil($core_area / $core_height / $site_width / 4.0))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_space}]
set die_height  [expr {$core_height + 2 * $core_space}]
set pin_pitch   [expr {($die_height - 2 * $pin_margin) / ([llength $west_pins] - 1)}]

set placed_area [expr {$cell_area + $scan_area + $macro_area}]
set cell_count  [expr {[llength [$block getInsts]] - [llength $rate_tables] - [llength $state_banks]}]
puts "Outline derivation"
foreach {label value} [list \
    "cells"                [format "%.1f um2 (%d)" $cell_area $cell_count] \
    "scan twins"           [format "%.1f um2" $scan_area] \
    "macros"               [format "%.1f um2 (%d tables, %d banks)" $macro_area [llength $rate_tables] [llength $state_banks]] \
    "utilization"          [format "%.2f" $utilization] \
    "core area"            [format "%.1f um2" $core_area] \
    "west fit"             [format "%.2f um (strip, %d tables, channel)" $west_fit $pair_columns] \
    "east fit"             [format "%.2f um (%d banks, %d channels)" $east_fit $bank_columns [expr {$bank_columns - 1}]] \
    "least width"          [format "%.2f um, height / width at most %.3f" $least_width $tallest] \
    "west pins"            [format "%d at %.3f um, %.2f um high" [llength $west_pins] $west_pitch $pins_height] \
    "least height"         [format "%.2f um, height / width at least %.3f" $least_height $flattest] \
    "height / width"       [format "%.3f" $aspect_ratio] \
    "core"                 [format "%.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites] \
    "die"                  [format "%.3f x %.3f um" $die_width $die_height] \
    "starting utilization" [format "%.2f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]] \
    "west pin pitch"       [format "%.3f um" $pin_pitch]] {
  puts [format "  %-21s %s" $label $value]
}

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
# Memory pins are all on the west side of the master, so R0 and MX face them
# west, MY and R180 east. The clock pins stand at the master's north end, so
# the northern row is mirrored about the x axis and every clock pin faces
# the middle of the core, where the tree and the memory clock gates are.
# The pins sit on M4 tracks only where the origin puts them there, on the
# M4 pitch unmirrored and half a pitch off it mirrored, so each memory is
# moved inward to the first such place, within one track of its edge.
set m4_pitch 0.048
set m4_start 0.012
proc inward {master orientation y direction} {
  global m4_pitch m4_start
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      break
    }
  }
  if {$orientation in {MX R180}} {
    set pin [expr {[$master getHeight] / double($dbu) - $pin}]
  }
  set phase [expr {$pin - $m4_start}]
  set steps [expr {($y + $phase) / $m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round(1000 * ($steps * $m4_pitch - $phase)) / 1000.0}]
}

# An M5 track right over a pin column draws the router onto the pins from
# above, and neighbouring pins then short on that track. Every memory of a
# row keeps the offset from the M5 tracks of the first one placed, which
# keeps its pins between two tracks, so each channel is narrowed by less
# than a track.
set m5_pitch 0.048
proc same_offset {x reference} {
  upvar m5_pitch pitch
  set shift [expr {fmod($reference - $x, $pitch)}]
  if {$shift < 0} {
    set shift [expr {$shift + $pitch}]
  }
  return [expr {round(1000 * ($x + $shift)) / 1000.0}]
}

# Rate tables: tables 0 and 1 north, 2 and 3 south, west half, all facing
# east. The strip west of them gives descriptor pins beside a table room to
# climb over it on M5 and M6, and the channel between the two tables of a
# pair holds the western table's pins and their hold buffers.
set table_north [inward $table_master R180 [expr {$core_uy - $table_height}] down]
set table_south [inward $table_master MY $core_ly up]
set table_west  [expr {$core_lx + $input_strip}]
set table_east  [same_offset [expr {$table_west + $table_width + $channel}] $table_west]
foreach {name x y orientation} [list \
    [lindex $rate_tables 0] $table_west $table_north R180 \
    [lindex $rate_tables 1] $table_east $table_north R180 \
    [lindex $rate_tables 2] $table_west $table_south MY \
    [lindex $rate_tables 3] $table_east $table_south MY] {
  place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
}

# State banks: banks 0 to 3 north, 4 to 7 south, west to east, east half,
# facing west. The easternmost column stands flush with the east edge, and
# each channel holds the hold buffers and escape routes of the bank east
# of it.
set bank_north [inward $bank_master MX [expr {$core_uy - $bank_height}] down]
set bank_south [inward $bank_master R0 $core_ly up]
set bank_east  [expr {$core_ux - $bank_width}]
set bank_x     {}
for {set column 0} {$column < $bank_columns} {incr column} {
  set steps [expr {$bank_columns - 1 - $column}]
  lappend bank_x [same_offset [expr {$bank_east - $steps * ($bank_width + $channel)}] $bank_east]
}
set index 0
foreach name $state_banks {
  set column [expr {$index % $bank_columns}]
  if {$index < $bank_columns} {
    lassign [list $bank_north MX] y orientation
  } else {
    lassign [list $bank_south R0] y orientation
  }
  place_macro -macro_name $name -orientation $orientation -exact -location [list [lindex $bank_x $column] $y]
  incr index
}

foreach name [concat $rate_tables $state_banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

puts "Memories"
foreach name [concat $rate_tables $state_banks] {
  set box [[$block findInst $name] getBBox]
  puts [format "  %-40s %8.3f %8.3f %s" $name [microns [$box xMin]] [microns [$box yMin]] \
    [[$block findInst $name] getOrient]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin is on M4, since M6 carries the supply pins to the edges.
set pin_layer   M4
set track_pitch 0.048
set track_start 0.012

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
place_edge_pins $west_pins 0 [expr {$die_height - $pin_margin}] $pin_margin

# Configuration, clock, scan and results on the east edge between the bank
# rows
set east_north [expr {$bank_north - $pin_margin}]
set east_south [expr {$bank_south + $bank_height + $pin_margin}]
set east_pins {}
foreach field {cfg_valid cfg_write cfg_addr* cfg_wdata* scan_en scan_in* \
               clk rst_n \
               scan_out* cfg_ack cfg_rdata* res_valid res_color* res_meter* res_port* res_bytes*} {
  lappend east_pins {*}[port_bits $field]
}
place_edge_pins $east_pins $die_width $east_north $east_south
puts [format "Pins: %d west, %d east at %.3f um" [llength $west_pins] [llength $east_pins] \
  [expr {($east_north - $east_south) / ([llength $east_pins] - 1)}]]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
