S16: make signoff from a clean checkout with the bench of M02
=============================================================

Commit b22b569 was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` was run there with an empty ``HOME`` and no
``build/`` folder, at the default thread counts (4 for each tool, 8 for the
sign-off command). It is the first such run since S12, and the first with the
bench cases of runs M01 and M02. Run S15's records were written beside it.

It rebuilt Release 1.1 to GDS and its views, ran its own checks and its
sign-off with ``--record``, built its hand-off package, then ran the
functional ECO on that database, the ECO's own checks and the ECO
configuration's sign-off with ``--record``. Both routed DEFs, Release 1.1's
and the ECO's, are equal byte for byte to those of the working checkout.

Release 1.1
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  bench        16 of 16 items passed, 814 s
   PASS  gatesim      24 of 24 items passed, 1807 s
   PASS  mutants      2 of 2 items passed, 2204 s
   PASS  sdc          21 of 21 items passed, 2918 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS grysbok_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 13 own checks, the hold cell census and the hand-off check passed.
``--record`` wrote the same 22 figures to ``runs/signoff.csv`` as S10 and S12
did. The layout has 53,556 cells, 2,620 of them hold cells, and 9,963.4 um2
of cell area, as in S10.

Release 1.2
-----------

``make eco-own-checks`` passed all 14 own checks on the ECO layout. The ECO
configuration's sign-off then ran with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed, 455 s
   PASS  coverage     3 of 3 items passed, 1324 s
   PASS  gatesim      24 of 24 items passed, 2940 s
   PASS  mutants      2 of 2 items passed, 3055 s
   PASS  rtl          7 of 7 items passed, 3112 s
   OPEN  equiv        5 of 6 items passed, 5760 s
           error registers: 4934 of 15131 registers' next states are undecided
   PASS  goals        8 of 8 items passed
   SIGNOFF OPEN grysbok_rtr_host_event (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check left the same 4,934 registers undecided as in S12, E03,
S14 and S15 (its ``points.txt`` equals S15's) and found none different. The
record check was not applicable because ``--record`` wrote the ECO
configuration's rows of ``runs/signoff.csv`` in this run; the rows it wrote
equal the committed ones.

The ECO hand-off check then failed as it must on an OPEN verdict
(``signoff/report.json: verdict OPEN, not PASS``), and ``make`` exited 2, as in
S12. The whole run took 169 minutes (real time), from 05:10 to 07:59 on
2026-12-22 (machine time).

What this run shows: from committed files alone, ``make signoff`` rebuilds
both layouts byte for byte, signs off Release 1.1 and leaves Release 1.2 open
on the equivalence check alone, as the pending row says.
