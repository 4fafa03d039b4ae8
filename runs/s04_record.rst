S04: first SIGNOFF PASS, with the record of figures
===================================================

S03 left two failures, both in the project's bookkeeping: a pending row for
M6.W.2 that had nothing left to cover, and no ``runs/signoff.csv``. The row was
removed (commit d2dc22f) and ``signoff run signoff/grysbok_rtr.toml -j 8
--record`` was run on the S03 layout, unchanged. It wrote the 22 main figures
into ``runs/signoff.csv`` (committed in 595875a) and ended in 61 minutes with:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2137 s
   PASS  mutants      2 of 2 items passed, 2399 s
   PASS  clocks       16 of 16 items passed, 3607 s
   PASS  sdc          21 of 21 items passed, 3609 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grysbok_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The design's figures equal those of S03: setup +64.2 ps at SS, hold +3.7 ps at
FF, drop 1.60% and 2.75%, 86.2 mW at TT, 54,460 cells, no DRC marker.

One thing differed from a clean run. The bench file ``tb/rtr_tests.sv`` was
changed while the run was going (commit e4bf15f, a check in the regs run that
``loc_in_ready`` rises when ``CONFIG_VALID`` alone is set). The mutant check
started after the change and used the new bench, so it caught the
configuration-change mutant that survived in S03 (16 of 20 in control logic,
80%, against 15 of 20 in S03). The bench and coverage checks had built the
bench before the change, and the gate-level simulations may have used either. The run is therefore not a clean record of one commit. S05 repeats the
whole sign-off from a clean checkout of commit 595875a, which holds both the
new bench and the record.

Not applicable: frozen (no ECO), antenna (ASAP7 has no antenna rules), rebuilt
(no committed view to compare), levels (the design is flat) and faults (no
planted fault is configured; the own checks show their failures in
``make own-checks-fail`` instead).
