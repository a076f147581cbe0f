..
   ===========================================================================
   C47.rst : chip with the tile obstructed over its whole outline
   ===========================================================================

=======================================================================
Run C47: chip on tile T28, the tile's fill kept out of the chip's wires
=======================================================================

What called for it
==================

The GDS of chip C46 breaks the kit's rules M2Fil.c, M3Fil.c and M4Fil.c
(filler closer than 0.42 um to metal of the same layer), for example at
(1800.504, 2116.877), (1622.380, 2177.390) and (2908.810, 2117.795) um,
while its sign-off S63 passed drc. Each of these places lies about 7 um
inside a tile's north edge, in the tile's frame, at the top of the tile's
own fill.

Cause
=====

The tile's GDS holds density fill on Metal1 to Metal5 up to 6 um from every
edge (flow/tile/tile.mk, finish.py with edge_margin 6.0). The tile's
abstract, from write_abstract_lef -bloat_occupied_layers, obstructed those
layers only over the box of the database's shapes. Read from the abstract of
the rebuilt tile T28 before the mend::

    OBS
      LAYER Metal1 ; RECT 10.08 10.71 1001.76 1486.17 ;
      ... the same box on Metal2 to Metal5

and the tile GDS's fill in its north band (y 1486 to 1497 um, tile frame):
Metal2 and Metal3 fill to y = 1489.2 um, Metal4 fill to 1490.15 um, and no
drawn metal. The chip's router could therefore run wires over the fill in
the 10.08 um west band and the 10.71 um south and north bands of every tile.
The chip's drc holds each tile as a black box that keeps the tile's metal
near the chip's shapes but none of its fill, so sign-off never read the
tile's fill beside those wires.

The mend (commit 2fad92e) writes the obstruction of Metal1 to Metal5 as the
whole tile, RECT 0 0 1001.76 1496.88, and stops with FLW 974 unless each of
the five layers is widened once. The tile itself is unchanged.

Runs
====

T28 is the tile rebuilt from an empty build folder at commit d850597. Its
final figures equal T27's (setup +0.143 ns, hold +0.061 ns, 32,490 cells,
build/tile/figures.txt), and its sign-off S64 (commit 2fad92e, whose
change the tile's run does not read) repeats S59 in every figure::

    SIGNOFF PASS fce_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=10.295 period_ns=7.142 setup_slack_ns=0.14273 hold_slack_ns=0.06135

C47a, the chip on T28's views with the widened obstruction, built from an
empty chip folder (build/top/figures.txt)::

    stage    setup_wns  setup_tns  hold_wns  hold_tns overflow    drc    cells   cell_um2  util%
    4_cts       -2.889   -394.564     0.160     0.000        -      -    16431     323241   49.6
    5_1_grt     -2.206   -372.802     0.172     0.000        0      -    20626     364629   50.0
    5_route     -1.409    -36.802    -0.008    -0.009        0      0    20674     364890   50.0
    5_4_eco     -0.089     -0.089     0.109     0.000        0      0    20666     365119   50.0
    5_5_eco     -0.200     -0.200     0.112     0.000        0      0    20654     364925   50.0

The tree stage equals C46's; global routing differs, since the chip's wires
no longer use the tiles' edge bands. ECO round 2 met setup in its own
estimate before routing (-0.004 ns), and its routed result read -0.200 ns
from u_tile0/part_data[122] into u_combiner.pair_low[144], through an
xnor2_1 (_13423_) that drove 1.024 ns of wire and that neither round had
buffered. The seam check on C47a's GDS found no marker of the chip's
wires against the tiles' fill (below).

The chip flow now has a third ECO round on the second round's routed
result (commit 5b16be5). Since top.mk is an input of global routing, C47
ran again from there; every stage up to round 2 repeated C47a's figures,
and round 3 buffered _13423_ (buf_8, 1.023 ns into 99.5 fF) and took out 7
hold cells::

    5_6_eco      0.162      0.000     0.112     0.000        0      0    20648     364834   50.0
    6_final      0.162      0.000     0.112     0.000        0      0    20648     364834   50.0

Seam check
==========

``make seam-drc`` cuts 40 windows out of the chip GDS, 14 um either side of
each edge of each tile in pieces of at most 520 um, runs the kit's
run_drc.py on each (flat, main and extra rules, no density) and counts the
markers that lie more than 2 um inside a window. Both SRAM macros are
checked alone by the same decks, and the markers that they have on their
own are not counted.

On C47a, before the SRAMs were checked alone: 16 markers of
metal1_pin_Offgrid, in coefficient RAM 0 of each tile, and no other
counted marker. The kit's RM_IHPSG13_1P_64x64_c2_bm_bist breaks
metal1_pin_Offgrid on its own (run_drc.py on the kit's GDS of the macro).
With both macros checked alone the check passed on C47a (7 minutes on six
cores).

On C47 (build/checks/seam_drc, 8 minutes on three cores beside sign-off)::

    clip_drc: RM_IHPSG13_1P_64x64_c2_bm_bist alone: 1024 markers (metal1_pin_Offgrid)
    clip_drc: RM_IHPSG13_2P_256x32_c2_bm_bist alone: 0 markers
    clip_drc: 16 markers that the cells checked alone have on their own not counted (metal1_pin_Offgrid)
    clip_drc: 97174 markers at the cuts' edges not counted (...)
    clip_drc: PASS 40 windows, main and extra rules, no marker

The markers at the cuts' edges are those of shapes halved by a cut (widths,
enclosures, spaces to nothing); none lies more than 2 um inside its
window. The check was not run on C46, whose GDS this build no longer
holds; its selftest (in CI) fails on a block whose filler lies 0.3 um from
a top wire, as C46's did.

Sign-off
========

S65 was started on C47 before the final stage had written its GDS (the
starting script waited for a stamp that the earlier build had left) and
ended with drc and lvs unable to read the GDS; it is not counted, and its
figures were not kept. S66 ran on the finished databases:

::

    SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=69.684 period_ns=7.142 setup_slack_ns=0.16205 hold_slack_ns=0.11185

The chip takes 69.68 mW on the workload (C46: 69.48 mW), each tile counted
with the 10.29 mW of S64. IR drop at the top is 0.659% on VDD and 0.503% on
VSS. The mutant check caught 27 of 30 (survivors 2, 15 and 25), as S63, and
25 by the design's own bench alone. The drc item ran the kit's main rules
with the tiles as black boxes and without the extra rules, as on every chip
run; the seam check stands in for what that leaves out (signoff/pending).

Own checks
==========

``make targets`` with the per-corner parasitics of S66 and S64::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow        0.143        0.000      0.280        0.000
    func   fast        1.938        0.000      0.066        0.000
    shift  slow        1.805        0.000      0.280        0.000
    shift  fast        5.072        0.000      0.066        0.000

Every clock and lane target of the requirements is met. The 2.0 targets of
the specification, section 13.7, are missed on the same two figures as on
C46, listed in signoff/pending: the chip-wide skew at slow, 0.738 ns against
0.60 (C46: 0.676 ns; 0.366 ns at fast), from u_aligner.smp_index[15] (4.348
ns) to u_aligner.smp_data[44] (5.086 ns), and the tile's register spread at
slow, 0.466 to 0.467 ns against 0.45 in every tile. Why the skew grew was
not traced. The transmit pad-time spread is 0.861 ns on lane 0 and 0.794
ns on lane 1 at slow, against 1.0. Utilization is 52.92% for the tile and
49.97% for the chip, the channels 45.36 um, and IR over both levels 0.739%
on VDD and 0.559% on VSS. The scan flush passed through the tile's 2 and the
chip's 12 chains of the final netlists, with 24 and 144 tied spare flops
outside them.

Not run on C47: the clear-arc timing (design review C10), the release runs,
the hand-off and the integration notes' tables.
