# =============================================================================
# liberty.tcl : ASAP7 timing views, derates and wire models
# =============================================================================
set platform        $::env(PLATFORM_DIR)
set corner_process  {slow SS fast FF typical TT}
set library_dates   {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set memories        {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set corners         [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]

# Cell and memory views by corner
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $library_dates {
      read_liberty -corner $corner \
        [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  # The memories have only a typical view, read at every corner
  foreach memory $memories {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
  if {[info exists ::env(EXTRA_LIBERTY)]} {
    foreach file $::env(EXTRA_LIBERTY) {
      read_liberty -corner $corner [string map [list CORNER $corner] $file]
    }
  }
}

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx1_*}

# Wire models
source $platform/setRC.tcl
