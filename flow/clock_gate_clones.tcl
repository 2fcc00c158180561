# =============================================================================
# clock_gate_clones.tcl : clock gates copied by sink cluster
# =============================================================================
# A stage gate clocks a few hundred flops spread over the die, so that a
# single gate would stand far from most of its sinks and the builder would
# hang a whole tree behind it. Each gate whose sinks span more than one
# clock cluster is therefore split into copies of the same master, one at
# the centre of each cluster, on the same clock, enable and test enable, so
# that every gate drives one leaf cluster. The copies compute the same
# function, and equivalence still holds.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set cluster_size $::env(CTS_CLUSTER_SIZE)
set cluster_span $::env(CTS_CLUSTER_DIAMETER)

# Span of a list of {iterm x y} in um, the diagonal of its box
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {hypot([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Sinks cut across the longer side of their box, in the ratio of the
# clusters that each part needs, until every part fits one cluster
proc sink_clusters {sinks size span} {
  set count [llength $sinks]
  set parts [expr {max(1, int(ceil(double($count) / $size)))}]
  if {$parts == 1 && ($count == 1 || [sink_span $sinks] <= $span)} {
    return [list $sinks]
  }
  set parts [expr {max(2, $parts)}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $sinks]
  set first  [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
  return [concat [sink_clusters [lrange $sorted 0 $first-1] $size $span] \
                 [sink_clusters [lrange $sorted $first end] $size $span]]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Gates and their sinks
# -----------------------------------------------------------------------------
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set split  0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set clusters [sink_clusters $sinks $cluster_size $cluster_span]
  if {[llength $clusters] == 1} {
    continue
  }

  # The gate itself takes the first cluster, and a copy each further one
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set index 0
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
    if {$index == 0} {
      place_centred $gate [expr {$x * $dbu}] [expr {$y * $dbu}]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      dict for {pin net} $inputs {
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_centred $copy [expr {$x * $dbu}] [expr {$y * $dbu}]
      incr copies
    }
    incr index
  }
  puts [format "  %-48s %4d sinks in %2d clusters" [$gate getName] [llength $sinks] [llength $clusters]]
  incr split
}
global_connect
puts "Clock gates: [llength $gates], $split split into [expr {$split + $copies}], $copies copies added"
