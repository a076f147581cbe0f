# =============================================================================
# pdn.tcl : chip grid on both top metals, tiles joined from TopMetal2
# =============================================================================

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 straps stop at the tiles, whose own grid uses that layer.
# TopMetal2 runs on across them.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
# The ring reaches the pads on the top metals only. Searching every pad
# layer ran for over ten minutes without an end.
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {5.0} -spacings {2.0} \
  -core_offsets {4.5} -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# Only vias: the core grid's TopMetal2 straps land on the tiles' TopMetal1
# supply pins.
define_pdn_grid -name {tile} -voltage_domains {CORE} -macro -cells {fce_tile} \
  -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid {tile} -layers {TopMetal1 TopMetal2}
