..
   ===========================================================================
   C37.rst : chip runs C36 to C42, the Release 1.1 clip ECO
   ===========================================================================

====================================================
Chip runs C36 to C42: the Release 1.1 clip flag ECO
====================================================

What called for it
==================

Release 1.1 adds STATUS.CLIP0 to CLIP3 (Petzite-FCE Interface
Specification, section 7.4) to the signed-off Release 1.0 chip as a
functional ECO on its routed database (Petzite-FCE Design Specification,
section 12). The RTL and bench changes are patches that the build applies
to a copy. This record covers the rebuild of 1.0 and the ECO runs.

Rebuild of 1.0
==============

The build folder of the earlier sessions was gone, so 1.0 was rebuilt from
the checkout at bc5b7e1 with the frozen scripts and thread counts: tile
T23 (92 minutes, 3.25 GB peak), views (1 minute), chip C36 (69 minutes,
6.7 GB peak). T23 repeats T22 and C36 repeats C35 in every stage figure
(C36 final: setup +0.248 ns, hold +0.039 ns in the flow's extraction). The
tile's sign-off S46 ended SIGNOFF PASS, with the lock check judged this
time (27 minutes, setup +0.184222 ns, hold +0.07139 ns, the figures of
S42)::

    SIGNOFF PASS fce_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cones
=====

The patched RTL, synthesized with the chip's scripts, differs from 1.0 in
eight registers (flow/clip/cones.py): u_regfile.status[11:8] are new, and
u_spi.response[11:8] take a new D input. Synthesis rebuilds much unchanged
logic, and a structural comparison marked 936 registers as changed. The
cones hold 448 gates that the routed 1.0 netlist lacks and 289 nets that it
has::

    cones: 16974 cells in the old netlist, 11040 in the new
    cones: registers added 4, changed 4, removed 4
    cones: 448 cells to copy, 289 nets taken from the old logic, 0 equal on the patterns but reading other boundaries

The four registers only in the old netlist are the lockup latches of chain
11, which the ECO leaves alone.

Runs
====

C37 placed each new cell at the mean of the pins it joins and repaired
timing once on the ECO's extraction. Its sign-off of the logic checks (S47)
failed equivalence on u_spi.response[8]: the matching had tapped a net that
equals INDEX bit 8 on every random value, but is its next state and differs
on a sample tick (review finding C12). It also failed the frozen check on
an exception for fill cells, which the placement item does not compare,
and its setup missed by 0.786 ns at slow: the copied gates strung weak
drivers along the 1.7 mm from the combiner to the register file.

C38 was stopped once the false match was found. From C39 on, a net of the
old logic stands in only if it also reads the same registers, ports and
tile pins, the patterns include sparse and dense values, and new cells are
placed from their inputs and buffered to 400 um of wire. C39's logic
checks (S48) passed: equivalence, structure and frozen (514 cells added,
34 removed, none moved or resized, 1,148 nets rerouted). After one timing
round it missed setup by 0.158 ns on one endpoint, from
u_combiner.pair_high[1] through the 1.0 adder (7.93 ns) and the copied
compare to u_regfile.status[8], where nand3_1 clip_407 drove 0.063 pF in
0.877 ns.

C40 buffered to 200 um of wire instead. It added 623 cells and read
-1.230 ns before repair (C39: -0.690), and was stopped. C41 is C39 with a
second timing round, which first puts a buf_8 beside each new gate that the
library has in no larger size and whose net spans over 150 um (clip_407,
clip_412, clip_417). The ECO's own check on the final extraction::

    ECO check: worst setup 0.083 ns, worst hold 0.056 ns
    ECO check: setup endpoints failing 0, hold 0

C42 tried the new flops beside the combiner's ungated registers, so that
the long wire lies on the STATUS read and clear paths. After its second
round it read +0.012 ns before routing, no better than C41, and was stopped
for the sign-off of C41.

In C41 the new flops sit on two leaves of the register file's tree
(clknet_leaf_50 and clknet_leaf_53, 27 to 48 um from their sinks), after
u_regfile.status[7] in chain 8, whose hop to u_spi.request_data[0] had no
delay cell. The router changed the wires of 20 clock nets that the ECO did
not touch: 17 of the combiner's gated pair_clk tree, two register leaves
and one early clock buffer net. In C37 the east arm of the core_clk H had
been among them; in C41 it was not.

Sign-off
========

Sign-off run S49 on C41, with S46's tile run beside it for the levels check
and the locked limits beside the checkout, took 57 minutes (DRC 57 of them,
17.2 GB peak) and ended::

    SIGNOFF PASS fce_top_clip: 31 passed; not applicable: rebuilt, faults, record

Slack +0.082849 ns setup at slow and +0.055532 ns hold at fast. Frozen:
517 cells added, 34 removed (all listed exceptions), none moved or
resized, 1,154 nets rerouted, within the goals. Equivalence with the
resynthesized netlist, RTL comparison, gate simulation of all twelve runs
(the clip run among them), crossings, DRC and LVS passed. The record check
wrote the new configuration's figures to runs/signoff.csv.

Release runs on the same databases, with the locked limits beside the
checkout, ended::

    SIGNOFF PASS fce_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fce_top_clip: 32 passed; not applicable: rebuilt, faults

(runs S50, 10 minutes, and S51, about 60 minutes beside S50 and CI).

The project's own checks on C41 (make clip-targets, clip-scan-flush,
clip-xcheck, clip-long-runs) passed: flat timing in both modes at both
corners, every clock and lane target, utilization, channels, IR over both
levels, scan flush through 12 chains (chain 8 now 636 flops), the
four-state reset check of the 1.1 RTL (400 samples) and the k saturation
run on the 1.1 bench (65,902 words). make clip-targets took 28 minutes
beside the sign-off (4.8 GB peak).

Before and after
================

Table 1 compares Release 1.0 (C35 of the clean run, the same as C36) with
Release 1.1 (C41).

.. table:: Table 1. Release 1.0 against Release 1.1

   ==================================  =================  =================  =======
   Figure                              1.0, C35 (S43)     1.1, C41 (S49)     Limit
   ==================================  =================  =================  =======
   Chip setup, slow, sign-off (ns)     +0.14863           +0.08285           0
   Chip hold, fast, sign-off (ns)      +0.05528           +0.05553           0
   Flat setup, slow (ns)               +0.180             +0.089             0
   Flat hold, fast (ns)                +0.021             +0.021             0
   core_clk skew, slow / fast (ns)     0.738 / 0.431      0.738 / 0.422      0.8
   core_clk insertion, slow (ns)       4.522              4.522              6.0
   tx pad-time spread, slow (ns)       0.720 / 0.673      0.720 / 0.673      1.0
   tx pad-time spread, fast (ns)       0.566 / 0.543      0.566 / 0.543      1.0
   IR drop VDD / VSS, both levels      1.550% / 1.139%    1.553% / 1.140%    3%
   Chip utilization                    49.89%             49.93%             50%
   Chip power (mW)                     136.26             136.31             none
   Die area (um2)                      18,447,025         18,447,025         18.5e6
   ==================================  =================  =================  =======

The 1.0 column is the clean make signoff at 1426d19 (README, Table 1);
C36 of this session repeats C35 in every stage figure, and its own checks
and chip sign-off were not run again. The setup margin of 1.1 sits on the
new flags' path from u_combiner.pair_high through the 1.0 adder and the
copied compare to u_regfile.status[8].

Run time
========

No whole ``make signoff`` ran in this session (the later clean run took
306 minutes; runs/C43.rst). Its stages, measured here one
by one: tile flow 92 minutes (3.25 GB), tile views 1, chip flow 69 (6.7 GB),
ECO stage about 56 (C39's ECO and first round 50 minutes with the final
report, the second round with the final report, GDS and fill 28, each about
5 GB), chip sign-off 57 (17.2 GB) with make clip-targets beside it (28,
4.8 GB), tile sign-off 27 beside the chip flow (4.3 GB). In the order of
``make signoff`` that adds to about 275 minutes, under the five hours asked
for, with the chip sign-off and its own checks the largest side by side at
about 22 GB.

Not run or left open
====================

- The clean ``make signoff`` of the final commit, in one invocation, was not
  made in this session, so the release runs S50 and S51 stand on databases
  made in stages. It was made later at 5944ab8 and rebuilt the same
  databases (runs/C43.rst).
- C37 to C42 ran while the ECO scripts changed, and C41 ran in stages:
  C39's ECO and first timing round, then the second round. Commit b4bfc27
  holds these scripts in an equivalent form (the register file given as a
  clock group, the timing rounds numbered); the later clean run at 5944ab8
  made them in one piece and reproduced C41 (runs/C43.rst).
- C10 of the design review: the path from the soft reset request through the
  combiner's asynchronous clear to the new flags is not timed.
- The router's changes to 20 untouched clock nets were measured by wire entry
  counts only; flat timing judges their effect.
