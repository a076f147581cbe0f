..
   ===========================================================================
   T10.rst : tile estimates scaled to extraction, runs T10 and T11
   ===========================================================================

==================================================
Runs T10 and T11: estimates scaled to extraction
==================================================

The routed tile of run T9 met setup at the clock tree stage and missed it
by 1.556 ns at sign-off (run S2). The gap lay in the wire estimates, not in
routing. On the T9 database, with its final SDC, the platform's placement
estimate read -0.88 ns, while sign-off's extracted slow SPEF read -1.75 ns
in the same OpenSTA session. A sample of 779 nets showed 21% more wire
capacitance once routed, and up to 4 times the estimate on nets that
detour, and every cut carries the 20 ohms of the kit's
technology LEF, which the platform's estimate puts at 2.

.. table:: Table 1. Worst setup of the T9 database under each estimate

   =======================================  ==========  ===========
   Estimate                                 WNS (ns)    TNS (ns)
   =======================================  ==========  ===========
   Platform, placement                      -0.879      -47.4
   Capacitance x1.25                        -1.505      -214.1
   Capacitance x1.25, resistance x1.5       -1.675      -253.0
   Sign-off's extracted SPEF, slow          -1.751      -234.2
   =======================================  ==========  ===========

The flow now reads flow/common/ihp_rc.tcl (capacitance x1.25, placement
resistance x1.5, cuts at 20 ohms) at every stage, and repair keeps 20% of
the slew and capacitance limits in hand. Sign-off's electrical failures of
S2 (a reset input buffer sg13g2_buf_1 with 17 loads, 454 fF on
sample_data[21]) came from the same estimates and from the fanout limit,
which the SDC now states.

Run T10 (not committed, four attempts) showed what the stronger repair
changed elsewhere:

- Global routing overflowed by 51 gcells, 38 of them on Metal5, beside the
  pins. The reserves above Metal2 were cut to 0.35, 0.10 and 0.05.
- Lane registers moved into the east end of the bank band, and one lane
  path crossed the wall six times through its crossing buffers (-2.253 ns
  at global route). A soft blockage now keeps that corner for buffers.
- Setup repair after the tree worked on scan_en paths, which sign-off never
  times, since both test ports are constant in each mode. They are left
  out of setup repair and of the stage figures.
- Legalizing the repair moved cells by up to 127 um and cost the partial
  sum paths 0.8 ns. Registers still short at D with room after Q are now
  clocked later on their own branch after legalization (24 buffers on 10
  branches), and the last repair runs before global routing, by sizing,
  since buffering there strung 20 rebuffer cells on one path.

.. table:: Table 2. Tile timing by stage, slow setup and fast hold, ns

   =====  ======  =============  ==========  ==========  ==========
   Run    Commit  Stage          WNS         TNS         Hold
   =====  ======  =============  ==========  ==========  ==========
   T9     a3f0207 cts            +0.005      0.000       +0.031
   T9     a3f0207 grt            -0.611      -19.22      -0.255
   T9     a3f0207 route (SPEF)   -1.155      -88.03      -0.094
   T11    d4cd424 cts            -0.110      -0.43       +0.097
   T11    d4cd424 grt            -0.050      -0.07       +0.101
   T11    d4cd424 route (SPEF)   -0.762      -12.96      +0.028
   T12    fb69325 cts            -0.089      -0.14       +0.100
   T12    fb69325 grt            -0.125      -0.14       +0.095
   T12    fb69325 route (SPEF)   -0.308      -1.84       +0.002
   =====  ======  =============  ==========  ==========  ==========

T9's figures use the platform's estimates and T11's the scaled ones, so
T11's stage figures are the harder ones. The route figures come from the
flow's own extraction of the finish stage.

Sign-off of T11 (run S4, ``--record``) passed DRC, LVS, antenna, routing,
grid, crossings, structure, coverage and mutants, and read setup -1.241 ns,
recovery -0.467 ns and output setup -0.247 ns at slow, 2 pins over the slew
limit and 3 over 300 fF (against 28 and 28 in S2), and 0.84 ns of port skew
on the late partial sum registers. It also showed a fault of the new
scripts::

    fail macros: 4 of 1172 macro inputs differ from the synthesised netlist:
    u_bank1.u_sram/A_CLK, u_bank1.u_sram/B_CLK, u_bank0.u_sram/A_CLK, ...

The early SRAM clock buffers of both banks had taken a tap behind the clock
gate _56318_, so the banks were clocked only while that gate was open, and
every gate-level test of the final netlist failed, with power and IR drop,
which run the workload on it. Taps now come from the ungated tree alone, and
run T12 rebuilt the tile from the clock tree with that fix. Its SRAM clocks
were traced back to core_clk without a clock gate on the clock tree
database.
