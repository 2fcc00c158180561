# =============================================================================
# floorplan.tcl : top outline, partition column, strips and pins
# =============================================================================
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lef.tcl
read_lef $::env(PARTITION_LEF)
source $flow_dir/liberty.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
source $flow_dir/read_constraints.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The partitions stand in one column 4.32 um from the west edge, u_partition0
# in the north. The west gap holds one column of rows for the descriptor
# input buffers, which sign-off asks for at every switching port: 1.08 um of
# core margin, 2.16 um of rows and the partitions' 1.08 um halo. The other
# dimensions follow from what each strip holds (specification section 14).
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set partition_master [[$block findInst u_partition0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set bank_master      [$db findMaster fakeregfile_64x64]
set bank_width       [microns [$bank_master getWidth]]
set bank_height      [microns [$bank_master getHeight]]

set west_gap     4.32
set buffer_rows  2.16
set halo         1.08
set row_height   0.270
set site_width   0.054
set pin_pitch    0.048
set core_space   1.08

# Cell area of each strip: the first synthesis's cells by the strip that
# release 1.3 placed them in, and the growth to its final layout from scan,
# repair, the clock tree and spares. The worst group's band sizes them all.
# A derivative gives its own first synthesis's figures.
set north_synth   [expr {[info exists ::env(NORTH_SYNTH_AREA)] ? $::env(NORTH_SYNTH_AREA) : 103.6}]
set north_growth  2.00
set band_synth    [expr {[info exists ::env(BAND_SYNTH_AREA)] ? $::env(BAND_SYNTH_AREA) : 236.6}]
set band_growth   1.73
set strip_density 0.30

# Origins on the M4 pitch keep the partitions' edge pins on the top's tracks.
proc on_pitch {value} {
  upvar pin_pitch pitch
  return [expr {$pitch * round($value / $pitch)}]
}

# Whole steps that cover a length, with a nanometre's slack for rounding
proc steps {value step} {
  return [expr {int(ceil($value / $step - 1e-6))}]
}

# A channel holds two halos and one VDD and VSS pair of the M6 straps, in
# whole row pairs, and no rows.
set m6_pitch 2.700
set m6_width 0.288
set pair     [expr {2 * $row_height}]
set channel  [expr {$pair * [steps [expr {2 * $halo + $m6_pitch + $m6_width}] $pair]}]

# The east strip's rows take a band's cells at the strip density beside its
# counter bank and the bank's halo. A halo is the east channel.
set band_height  [expr {$partition_height + $channel}]
set band_cells   [expr {$band_synth * $band_growth}]
set bank_keepout [expr {($bank_width + $halo) * ($bank_height + 2 * $halo)}]
set east_rows    [expr {($band_cells / $strip_density + $bank_keepout) / $band_height}]
set east_rows    [expr {$site_width * [steps $east_rows $site_width]}]
set east_channel $halo
set east_strip   [expr {$east_rows + $core_space}]
set die_width    [expr {$west_gap + $partition_width + $east_channel + $east_strip}]

# The north strip's rows take its cells at the strip density over the core's
# width, above one halo over the northmost partition as placed on the pitch.
set north_cells  [expr {$north_synth * $north_growth}]
set north_count  [steps [expr {$north_cells / $strip_density / ($die_width - 2 * $core_space)}] $row_height]
set north_rows   [expr {$north_count * $row_height}]
set column_north [expr {[on_pitch [expr {$west_gap + 3 * ($partition_height + $channel)}]] + $partition_height}]
set rows         [expr {[steps [expr {$column_north + $halo - $core_space}] $row_height] + $north_count}]
set north_strip  [expr {2 * $core_space + $rows * $row_height - $column_north}]

set column_height [expr {4 * $partition_height + 3 * $channel}]
set die_height    [expr {$column_north + $north_strip}]
set sites         [steps [expr {$die_width - 2 * $core_space}] $site_width]
set core_width    [expr {$sites * $site_width}]
set core_height   [expr {$rows * $row_height}]
set die_width     [expr {$core_width + 2 * $core_space}]
set die_height    [expr {$core_height + 2 * $core_space}]

puts "Outline derivation"
puts [format "  partition        %9.3f x %.3f um" $partition_width $partition_height]
puts [format "  channel          %9.3f um = 2 x %.2f halo + %.3f M6 pitch + %.3f strap, in row pairs" \
  $channel $halo $m6_pitch $m6_width]
puts [format "  column           %9.3f um, 4 partitions and 3 channels" $column_height]
puts [format "  band cells       %9.1f um2 = %.1f synthesized x %.2f, in %.3f um bands" \
  $band_cells $band_synth $band_growth $band_height]
puts [format "  east rows        %9.3f um = (%.1f / %.2f + %.1f bank and halo) / %.3f" \
  $east_rows $band_cells $strip_density $bank_keepout $band_height]
puts [format "  north cells      %9.1f um2 = %.1f synthesized x %.2f" $north_cells $north_synth $north_growth]
puts [format "  north rows       %9.3f um (%d rows)" $north_rows $north_count]
puts [format "  width            %9.3f um = %.2f west + partition + %.2f channel + %.3f east strip" \
  [expr {$west_gap + $partition_width + $east_channel + $east_strip}] $west_gap $east_channel $east_strip]
puts [format "  height           %9.3f um = %.3f to the column's top on the pitch + %.3f north strip" \
  $die_height $column_north $north_strip]
puts [format "  die              %9.3f x %.3f um, %.1f um2 (%d rows, %d sites)" \
  $die_width $die_height [expr {$die_width * $die_height}] $rows $sites]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_ux [expr {$core_space + $core_width}]
set core_uy [expr {$core_space + $core_height}]

# -----------------------------------------------------------------------------
# Partitions and counter banks
# -----------------------------------------------------------------------------

set partition_y {}
foreach name $partitions index {0 1 2 3} {
  set y [on_pitch [expr {$west_gap + (3 - $index) * ($partition_height + $channel)}]]
  place_macro -macro_name $name -orientation R0 -exact -location [list $west_gap $y]
  [$block findInst $name] setPlacementStatus FIRM
  lappend partition_y $y
}

# Each counter bank sits flush with the east core edge at the north end of its
# group's band, pins facing west toward the result registers.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
foreach name $banks y $partition_y {
  set bank_y [on_pitch [expr {$y + $partition_height - $bank_height - 2.0}]]
  place_macro -macro_name $name -orientation R0 -exact \
    -location [list [expr {$core_ux - $bank_width}] $bank_y]
  [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# The channels between partitions and beside them carry wires only, so rows
# are kept only in the north and east strips and the west buffer column.
set column_east [expr {$west_gap + $partition_width + $east_channel}]
set column_top  [expr {[lindex $partition_y 0] + $partition_height + $halo}]
set site        [[lindex [$block getRows] 0] getSite]
set site_dbu    [$site getWidth]
set row_dbu     [$site getHeight]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

proc make_rows {name x0 y0 x1 y1} {
  upvar block block site site site_dbu site_dbu row_dbu row_dbu dbu dbu core_space core_space
  set core_y [expr {round($core_space * $dbu)}]
  set first  [expr {int(ceil((round($y0 * $dbu) - $core_y) / double($row_dbu)))}]
  set last   [expr {int(floor((round($y1 * $dbu) - $core_y) / double($row_dbu))) - 1}]
  set x      [expr {round($core_space * $dbu) + $site_dbu * int(ceil((round($x0 * $dbu) - round($core_space * $dbu)) / double($site_dbu)))}]
  set sites  [expr {int((round($x1 * $dbu) - $x) / $site_dbu)}]
  for {set index $first} {$index <= $last} {incr index} {
    set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $block ${name}_$index $site $x [expr {$core_y + $index * $row_dbu}] \
      $orient HORIZONTAL $sites $site_dbu
  }
}
make_rows NORTH $core_space $column_top $core_ux $core_uy
make_rows WEST  $core_space $core_space [expr {$core_space + $buffer_rows}] $column_top
make_rows EAST  $column_east $core_space $core_ux $column_top

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# Descriptors enter level with the partition pin that each one feeds
foreach name $partitions group {0 1 2 3} {
  set inst [$block findInst $name]
  foreach field {valid meter port length header} {
    foreach port [port_bits desc${group}_${field}*] {
      set pin  [string map [list desc${group}_ desc_] $port]
      set box  [[$inst findITerm $pin] getBBox]
      set y    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_pin -pin_name $port -layer M4 -force_to_die_boundary -location [list 0 $y]
    }
  }
}

# Pins spread evenly from one point of an edge to another, passing over the
# stretch between skip_from and skip_to
proc spread_pins {names layer edge position from to {skip_from 0} {skip_to 0}} {
  set skipped [expr {($skip_from > $from && $skip_to < $to) ? $skip_to - $skip_from : 0}]
  set step    [expr {($to - $from - $skipped) / max(1, [llength $names] - 1)}]
  set place   $from
  foreach name $names {
    if {$skipped > 0 && $place >= $skip_from && $place < $skip_to} {
      set place [expr {$place + $skipped}]
    }
    set location [expr {$edge eq "north" ? [list $place $position] : [list $position $place]}]
    place_pin -pin_name $name -layer $layer -force_to_die_boundary -location $location
    set place [expr {$place + $step}]
  }
}

# Clock and reset at the column's mid-height on the east edge, opposite the
# channel between u_partition1 and u_partition2, so that the trunk reaches
# north and south equally
set middle [expr {([lindex $partition_y 3] + [lindex $partition_y 0] + $partition_height) / 2}]
place_pin -pin_name clk   -layer M4 -force_to_die_boundary -location [list $die_width [expr {$middle + 0.5}]]
place_pin -pin_name rst_n -layer M4 -force_to_die_boundary -location [list $die_width [expr {$middle - 0.5}]]

# Results on the east edge, level with their partition and below its bank
foreach y $partition_y group {0 1 2 3} {
  set names {}
  foreach field {valid color meter port bytes} {
    lappend names {*}[port_bits res${group}_${field}*]
  }
  spread_pins [lreverse $names] M4 east $die_width [expr {$y + 2.0}] \
    [expr {$y + $partition_height - $bank_height - 4.0}] [expr {$middle - 1.5}] [expr {$middle + 1.5}]
}

# Register port, its clock and reset, and scan on the north edge
set north_pins {}
foreach pattern {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* scan_en scan_in* scan_out*} {
  lappend north_pins {*}[port_bits $pattern]
}
spread_pins $north_pins M5 north $die_height 4.0 [expr {$die_width - 4.0}]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# The tap placer leaves rows under 14 um beside a macro without taps, so each
# row of the west buffer column gets one at its west end.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
foreach row [$block getRows] {
  if {[string match WEST_* [$row getName]]} {
    set tap [odb::dbInst_create $block $tap_master TAP_[$row getName]]
    $tap setOrient [$row getOrient]
    $tap setLocation [[$row getBBox] xMin] [[$row getBBox] yMin]
    $tap setPlacementStatus LOCKED
  }
}

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
