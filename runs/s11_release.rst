S11: release run of Release 1.1
===============================

``signoff run signoff/grysbok_rtr.toml --release -j 8`` was run in the
checkout of S10 (commit bd22d9f, with the ``runs/signoff.csv`` that S10's
``--record`` had written and that is committed since, at 9d5cd7c), on the
layout that S10 built, with the locked files beside the checkout. A release
run allows nothing to be open, compares the project's locked files (the limits
and the testbench among them) with the locked ones and compares every main
figure with the recorded ones. It passed in 49 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 632 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  mutants      2 of 2 items passed, 2361 s
   PASS  sdc          21 of 21 items passed, 2955 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grysbok_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check found 0 of 11 locked files missing or changed. Its figures
equal those of S10: setup +67.1 ps at SS, hold +11.7 ps at FF in both modes,
drop 1.08% on VDD and 1.62% on VSS, ``power_mw`` 86.33 against the goal of
86.4, cell area 9,963.4 um2 against the goal of 10,200, 29 of 30 mutants
caught (17 of 20 in control logic), die area 34,509 um2 against the goal of
34,600. The design rule check read 72 of the die's 360 windows, as every draw
does.

The CI script (``.ci/run``) was run at commit 9d5cd7c, in a fresh clone with
an empty ``HOME``, while this run went on. It passed in 14 minutes. It passed
again at commit 4898a43, which adds this record and the README of Release 1.1,
in 13 minutes; the commits after it change only the records.
