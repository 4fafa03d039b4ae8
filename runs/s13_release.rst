S13: release run of Release 1.1 beside Release 1.2
==================================================

``signoff run signoff/grysbok_rtr.toml --release -j 8`` was run in the working
checkout at commit 0abf46a, on the Release 1.1 layout that ``make`` builds
there, with the locked files beside the checkout. That layout equals S10's and
S12's file for file (the routed DEF has the same SHA-256 in all three). The
Release 1.2 commits leave ``rtl/``, ``tb/``, the release's configuration and its
layout scripts as they were, and the run shows that Release 1.1 still builds
and signs off unchanged, with its recorded figures. It passed in 50 minutes,
while S12 shared the machine:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 428 s
   PASS  ir           2 of 2 items passed, 1937 s
   PASS  drc          3 of 3 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 2609 s
   PASS  sdc          21 of 21 items passed, 2957 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grysbok_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check found 0 of 11 locked files missing or changed. The record check
compared every main figure with the rows of S10 in ``runs/signoff.csv``: setup
+67.05 ps at SS, hold +11.69 ps at FF, ``power_mw`` 86.33, drop 1.62%, cell
area 9,963.4 um2, the same as S10 and S11.
