# =============================================================================
# pre_cts.tcl : SRAM clock pins off the register tree
# =============================================================================

# The platform estimates clock wires at about six times the resistance of
# Metal4, where the long clock runs are routed. With that estimate the tree's
# moves in run T18 put the bank band's registers 0.5 ns early once routed
# (1.293 ns against a median of 1.810 ns), so the tree and every estimate
# after it take Metal4, as at the top.
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer Metal4

# The SRAM clock pins are left out of the tree and joined to an early tap
# once it is built, so that the SRAMs are clocked ahead of their DOUT
# registers.
set block [ord::get_db_block]
set ::tile_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || $net eq "NULL"} {
      continue
    }
    if {[$net getName] ne "core_clk"} {
      utl::error FLW 980 "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not core_clk."
    }
    lappend ::tile_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 981 "SRAM clock pins held out of the tree: [llength $::tile_sram_clocks]."
