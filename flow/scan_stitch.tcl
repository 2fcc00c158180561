# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================
# Chains are kept apart per clock domain, run from scan_in[i] to scan_out[i]
# and snake through horizontal bands, north chain first. Every SDFH has only
# QN, so each chain inverts at every stage. SCAN_CHAINS names each clock
# port's chains, such as "clk:0-5 reg_clk:6-7".
set block       [ord::get_db_block]
set strip_width 3.0
set chain_plan  {}
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^(\w+):(\d+)-(\d+)$} $entry -> root first last]} {
    error "scan chains planned as $entry, not CLOCK:FIRST-LAST"
  }
  set numbers {}
  for {set number $first} {$number <= $last} {incr number} {
    lappend numbers $number
  }
  lappend chain_plan $root $numbers
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    foreach input {CLK A} {
      set upstream [$inst findITerm $input]
      if {$upstream ne "NULL"} {
        return [clock_root $upstream]
      }
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Flops by clock domain
# -----------------------------------------------------------------------------
set dbu     [$block getDbUnitsPerMicron]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  set location [$inst getLocation]
  dict lappend domains $root [list $inst \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Order and stitch
# -----------------------------------------------------------------------------
if {[lsort [dict keys $domains]] ne [lsort [dict keys $chain_plan]]} {
  error "flops on clocks [dict keys $domains], chains planned for [dict keys $chain_plan]"
}
dict for {root numbers} $chain_plan {
  set flops [lsort -real -decreasing -index 2 [dict get $domains $root]]
  set share [llength $numbers]
  set size  [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set band 0} {$band < $share} {incr band} {
    set chain   [lindex $numbers $band]
    set members [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set top     [lindex $members 0 2]
    set bottom  [lindex $members end 2]
    set strips  [expr {max(2, 2 * int(round(($top - $bottom) / $strip_width / 2.0)))}]
    set height  [expr {max(0.27, ($top - $bottom) / $strips)}]

    # Strips alternate east-west and west-east, so the chain ends in the east
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set in_strip {}
      foreach member $members {
        set row [expr {min($strips - 1, int(($top - [lindex $member 2]) / $height))}]
        if {$row == $strip} {
          lappend in_strip $member
        }
      }
      if {$strip % 2 == 0} {
        lappend order {*}[lsort -real -decreasing -index 1 $in_strip]
      } else {
        lappend order {*}[lsort -real -increasing -index 1 $in_strip]
      }
    }

    # A chain never ends on the first stage of a synchronizer
    if {[string match *first_stage* [[lindex $order end 0] getName]] && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # The scan output leaves its tie cell for the last flop of the chain
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied  [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    $bterm connect $previous
    puts [format "Scan chain %d: %4d flops on %s, %d strips" $chain [llength $order] $root $strips]
  }
}
