# =============================================================================
# ungated_stage.tcl : partition layout with P5's gates bypassed
# =============================================================================
# deliberate test bug: every flop behind the P5 stage's gate and its clones
# is moved to the partition's clk net, as if the stage were left ungated.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
foreach gate [$block getInsts] {
  if {![string match u_datapath.u_p5_gate* [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
}
write_db $::env(FAULT_DB)
