# =============================================================================
# pdn.tcl : tile grid on TopMetal1 with SRAM straps on Metal5
# =============================================================================

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# The stripes on TopMetal1 are the tile's supply pins. The top reaches them
# from its TopMetal2 straps.
# The stripe pairs are centred on the core, so that both edges keep a VDD
# and a VSS stripe. A fixed offset of 20 um left the east 49 um of the
# 980 um core, where the port registers sit, without VDD.
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set stripe_width 2.20
set stripe_pitch 60.0
set stripe_space 8.0
set pair_width [expr {2 * $stripe_width + $stripe_space}]
set pairs [expr {int(($core_width - $pair_width) / $stripe_pitch) + 1}]
set stripe_offset [expr {($core_width - ($pairs - 1) * $stripe_pitch - $pair_width) / 2 + $stripe_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset -spacing $stripe_space
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. Metal5 straps cross them and
# meet the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells [list $::env(TILE_BANK_RAM) $::env(TILE_COEF_RAM)] -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.0 -offset 3.0 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
