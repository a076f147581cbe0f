..
   ===========================================================================
   C43.rst : the clean make signoff of Release 1.1 (T24, C43, C44, S52 to S55)
   ===========================================================================

==============================================================
Runs T24, C43 and C44: the clean make signoff of Release 1.1
==============================================================

What called for it
==================

Release 1.1 had been signed off on databases made in stages (C41, with the
release runs S50 and S51; runs/C37.rst). The release asks for one
``make signoff`` from an empty build folder at the final commit, in one
invocation, in a clone with the locked files beside it so that the lock
check is judged, with its time and memory peak, and the release runs of the
signoff command on its databases.

How it ran
==========

A fresh clone of commit 5944ab8, with the locked files copied into it, the
lock beside the checkout and an empty build folder, ran
``make signoff`` once, from 20:11:29 on 2026-12-26 to 01:17:58 on 2026-12-27 (UTC), on
this machine (15 cores, 47 GB). ``signoff lock`` in the clone before the run
read 0 of 76 locked files missing or changed. The commits after 5944ab8
change only README and the run records (this one, runs.rst and C37.rst).

build/signoff/time.txt of the run::

    Elapsed (wall clock) time (h:mm:ss or m:ss): 5:06:25
    Maximum resident set size (kbytes): 18410292
    Exit status: 0
    Peak summed resident memory of the run's processes (kbytes, 10 s samples): 44961868
    Peak used memory of the machine (kbytes, 10 s samples): 45175648

The run took 306 minutes, 6 more than the five hours asked for and 31 more
than the sum of the stages measured one by one in the session before
(runs/C37.rst). The largest single process held 18.4 GB (the chip
sign-off). The machine's used memory peaked at 45.2 GB of its 47 GB: the
run came within 2 GB of exhausting the machine. The samples record only
the peak, not when it fell; the likeliest time is the chip sign-off, whose
LVS and DRC decks run side by side beside the chip's own checks. The summed
figure adds the resident sizes of all the run's processes, so it counts
shared pages more than once. The machine's figure also holds the tile's
release run S54 (4.1 GB), which ran in the same clone beside the chip flow
from 22:28 to 22:42, if the peak fell then.

Stages, read from the logs' times:

.. table:: Table 1. Stages of the clean make signoff

   ================================  ===========  ==============================
   Stage                             Minutes      Beside it
   ================================  ===========  ==============================
   Tile flow T24                     98           1.1 RTL checks, CI (cores 7-14)
   Tile views, three corners         1            tile scan flush
   Chip flow C43 (1.0)               88           tile sign-off S52 (37 min),
                                                  1.1 synthesis, S54 (14 min)
   ECO stage C44 (make clip-final)   53           none
   Chip sign-off S53                 65           clip-targets, clip-scan-flush
                                                  (34 min)
   ================================  ===========  ==============================

Against the stages measured one by one in the session before, the chip
flow took 88 minutes against 69, the chip sign-off 65 against 57 and the
tile flow 98 against 92; the ECO stage took 53 against about 56. The tile's
sign-off (37 minutes here, 27 in the session before) and the tile's release
run shared the machine with the chip flow, and a CI run with the tile flow
(on cores the tile flow does not use). The causes of the slower stages were
not measured further. CI of 5944ab8 ran on cores 7 to 14 beside the tile flow (12 of 12
passed, 15 minutes).

What it made
============

Each database repeats the one signed off before, read by comparing the
written netlists and DEF files with the dates left out:

- Tile T24 repeats T23 (6_final.v and 6_final.def equal). Its sign-off S52
  ended SIGNOFF PASS (29 passed; not applicable: frozen, rebuilt, levels,
  faults, record) with the lock judged, setup +0.18422 ns, hold +0.07139 ns,
  26.924 mW, the figures of S46.
- Chip C43 (Release 1.0) repeats C36 (6_final.v, 6_final.def and the decap
  plan equal).
- ECO C44 repeats C41 (6_final.v and 6_final.def equal): the cones step
  copied 448 cells and took 289 nets from the old logic, removed 34 dead
  gates, rewired u_spi.response[11:8], and put the four flops after
  u_regfile.status[7] in chain 8. Its timing rounds read the figures of C41
  (round 1 -0.690 ns before repair, round 2 -0.087 ns before routing) and
  its own check::

      ECO check: worst setup 0.083 ns, worst hold 0.056 ns
      ECO check: setup endpoints failing 0, hold 0

Sign-off
========

The chip sign-off S53, the last step of the run, with S52 beside it for the
levels check and the lock judged, ended::

    SIGNOFF PASS fce_top_clip: 31 passed; not applicable: rebuilt, faults, record

with the figures of S49: setup +0.082849 ns at slow, hold +0.055532 ns at
fast, 136.31 mW, and from the frozen check 517 cells added, 34 removed (all
listed exceptions), none moved and 1,154 nets rerouted, within the goals.
The record check wrote the same figures to runs/signoff.csv, which the run
left unchanged.

The project's own checks on C44 in the same run passed with the figures of
C41: flat timing +0.089 ns setup at slow and +0.021 ns hold at fast in both
modes, core_clk insertion 4.522 / 2.139 ns and chip-wide skew 0.738 /
0.422 ns (slow / fast), receive insertion 1.373 / 1.431 ns and capture
spread 0.109 / 0.243 ns at slow, transmit pad-time spread 0.720 / 0.673 ns
at slow and 0.566 / 0.543 ns at fast, utilization 53.18% and 49.93%,
channels 45.36 um, IR drop VDD 1.553% (tile 0.125, top 1.428) and VSS
1.140%, scan flush of the tile's 2 and the chip's 12 chains, the four-state
reset check of the 1.1 RTL (400 samples) and the k saturation run of the
1.1 bench (65,902 words).

Release runs
============

After the run, ``signoff run --release`` on the same databases in the same
clone, with the locked files beside it:

    SIGNOFF PASS fce_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fce_top_clip: 32 passed; not applicable: rebuilt, faults

S54 ran from 22:28 to 22:42 beside the chip flow, on cores 0 to 5
(14 minutes, 4.1 GB), with setup +0.18422 ns and hold +0.07139 ns.
S55 ran after ``make signoff`` had ended, from 01:22 to 02:28 (66 minutes,
17.4 GB in its largest process), with setup +0.082849 ns, hold
+0.055532 ns and 136.31 mW. Nothing is open under the release bars at
either level.


Not run or left open
====================

- The 1.0 chip's own sign-off (``make signoff-1.0``) was not run in this
  session; C43 repeats C35 and C36, whose sign-off S43 passed at 1426d19.
- The run's stage times were read from the logs' file times, not from a
  timer of each stage.
