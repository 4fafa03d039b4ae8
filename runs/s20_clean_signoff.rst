S20: make signoff from a clean checkout with the bench of S19
=============================================================

Commit 62b4ebf was cloned into an empty folder outside the working checkout,
and ``make signoff SIGNOFF_FLAGS=--record`` was run there with an empty
``HOME`` and no ``build/`` folder, at the default thread counts (4 for each
tool, 8 for the sign-off command), from 01:26 to 03:41 on 2026-12-23
(machine time, 115 minutes). It is the first such run since S16, and the
first with the bench cases of runs M03, S18 and S19. The only later commit
(fef0e38) adds one sentence to the interface specification.

It rebuilt Release 1.1 to GDS and its views, ran its own checks and its
sign-off with ``--record``, built its hand-off package, then ran the
functional ECO on that database, the ECO's own checks and the ECO
configuration's sign-off with ``--record``. Both routed DEFs are equal byte
for byte to those of E05 and the working checkout (``a6dcdbc0...c62b`` and
``489f774e...d7e9``).

The clone had no locked files beside it, so sign-off's ``lock`` check was
not applicable in either configuration, and ``record`` was not applicable
because ``--record`` wrote the rows in this run. ``runs/signoff.csv`` in the
clone was unchanged afterwards (``git status`` clean), so the rows it wrote
equal the committed ones.

Release 1.1
-----------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 264 s
   PASS  bench        16 of 16 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  sdc          21 of 21 items passed, 1381 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS grysbok_rtr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All 13 own checks, the hold cell census and the hand-off check passed. The
figures equal S10's: 53,556 cells, 9,963.4 um2 of cell area, 86.33 mW, setup
+67.1 ps at SS and hold +11.7 ps at FF.

Release 1.2
-----------

All 14 own checks passed on the ECO layout. The ECO configuration's sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 138 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  bench        16 of 16 items passed, 1480 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  mutants      2 of 2 items passed, 2000 s
   OPEN  equiv        5 of 6 items passed, 4622 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN grysbok_rtr_host_event (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

The figures equal S17's: 75 cells added, 2 resized, 0 moved or removed, 187
nets routed again, 9,971.1 um2, 86.34 mW, setup +67.0 ps at SS and hold
+12.1 ps at FF in both modes; the default mutant draw caught 29 of 30 and
17 of 20. ``equiv`` left the same 4,934 registers undecided, its
``points.txt`` equal to E06's line for line, and found none different. The
ECO hand-off check then failed as it must on the OPEN verdict
(``signoff/report.json: verdict OPEN, not PASS``), and ``make`` exited 2, as
in S12 and S16.

What this run shows: from committed files alone, ``make signoff`` rebuilds
both layouts byte for byte, signs off Release 1.1, and leaves Release 1.2
open on the equivalence check alone, with the Release 1.2 bench of S19.
