# =============================================================================
# post_floorplan.tcl : scan twins for the top's flops
# =============================================================================

source $::env(TOP_SCAN_SWAP)

set block [ord::get_db_block]
scan_swap $::env(TOP_SCAN_ENABLE)

# scan_swap joins the scan enables to the port, which at the chip is the
# bond side of the pad. Move them to the pad's core side.
set port_net [[$block findBTerm $::env(TOP_SCAN_ENABLE)] getNet]
set core_net NULL
# The bond pad on the same net has a pin named pad too, but no p2c.
foreach iterm [$port_net getITerms] {
  set p2c [[$iterm getInst] findITerm p2c]
  if {[[$iterm getMTerm] getName] eq "pad" && $p2c ne "NULL"} {
    set core_net [$p2c getNet]
  }
}
if {$core_net eq "NULL"} {
  utl::error FLW 941 "No input pad behind port $::env(TOP_SCAN_ENABLE)."
}
set moved 0
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    $iterm disconnect
    $iterm connect $core_net
    incr moved
  }
}
utl::info FLW 942 "Scan enables moved to [$core_net getName]: $moved."
