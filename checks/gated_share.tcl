# =============================================================================
# gated_share.tcl : flops behind a clock gate on a final layout
# =============================================================================
set level        $::env(CHECK_LEVEL)
set share_min    $::env(GATED_SHARE_MIN)
set ungated_max  $::env(GATED_UNGATED_MAX)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The gate or port behind a clock pin, through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gate
    }
    set input [[$driver getInst] findITerm A]
    if {![regexp {^(BUF|INV)} [$master getName]] || $input eq "NULL"} {
      return [$master getName]
    }
    set net [$input getNet]
  }
  return undriven
}

proc output_connected {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
set flops   0
set gated   0
set ungated {}
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }

  # A spare flop counts once a metal-only change has connected its output
  if {[string match spare_* [$inst getName]] && ![output_connected $inst]} {
    continue
  }
  incr flops
  set source [clock_source [$inst findITerm CLK]]
  switch -- $source {
    gate    { incr gated }
    port    { lappend ungated [$inst getName] }
    default { lappend strange "[$inst getName] ($source)" }
  }
}
if {$flops == 0} {
  puts "FAIL gated share of $level: no flop in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $gated / $flops}]
foreach name [lsort $ungated] {
  puts "  free clock: $name"
}
foreach name $strange {
  puts "  clock from neither a gate nor a port: $name"
}
set passed [expr {$share >= $share_min && [llength $ungated] <= $ungated_max && [llength $strange] == 0}]
puts [format "%s gated share of %s: %d of %d flops behind a gate (%.1f%%, limit %.1f%%), %d on the free clock (limit %d)" \
  [expr {$passed ? "PASS" : "FAIL"}] $level $gated $flops $share $share_min [llength $ungated] $ungated_max]
if {!$passed} {
  exit 1
}
