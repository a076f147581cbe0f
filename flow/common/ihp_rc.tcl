# =============================================================================
# ihp_rc.tcl : wire estimates scaled to extracted parasitics
# =============================================================================

# The platform's estimates read the routed tile of run T9 at -0.88 ns, where
# its extracted parasitics give -1.75 ns. Long nets carry 20 to 25% more
# capacitance once routed, and every cut adds the 20 ohms of the kit's
# technology LEF, which the platform puts at 2. Placement estimates count no
# cut, so their capacitance is scaled by 1.25 and their resistance by 1.5,
# which reads -1.67 ns on the same database. Global routing estimates count
# the cuts, so only the layers' capacitance is scaled there.
set wire_cap 1.25
set wire_res 1.5

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

foreach {layer resistance capacitance} {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer \
    -resistance $resistance \
    -capacitance [expr {$capacitance * $wire_cap}]
}

foreach {via resistance} {
  Via1    20.0E-3
  Via2    20.0E-3
  Via3    20.0E-3
  Via4    20.0E-3
  TopVia1  4.0E-3
  TopVia2  2.2E-3
} {
  set_layer_rc -via $via -resistance $resistance
}

# -----------------------------------------------------------------------------
# Placement estimates
# -----------------------------------------------------------------------------

set_wire_rc -signal -resistance [expr {2.07259E-03 * $wire_res}] -capacitance [expr {1.73072E-04 * $wire_cap}]
set_wire_rc -clock  -resistance [expr {2.48603E-03 * $wire_res}] -capacitance [expr {1.44812E-04 * $wire_cap}]
