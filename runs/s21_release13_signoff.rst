S21: first sign-off of Release 1.3, from a clean checkout
=========================================================

Commit 7377047 was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` was run there with an empty ``HOME``, at the default
thread counts (4 for each tool, 8 for the sign-off command), from 18:39 to
19:20 on 2026-12-23 (machine time, 41 minutes). It rebuilt the layout of run
R02 byte for byte (the routed DEF equals the working checkout's), passed all
13 own checks and the hold cell census, and ended in SIGNOFF OPEN:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 192 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  bench        16 of 16 items passed, 501 s
   PASS  coverage     3 of 3 items passed, 579 s
   PASS  power        4 of 4 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1717 s
   PASS  gatesim      24 of 24 items passed, 1899 s
   PASS  mutants      2 of 2 items passed, 1931 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN grysbok_rtr (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open goal is ``bench_port_flits_per_cycle`` at 0.8, the row that
``signoff/pending`` lists. The hand-off check failed on the OPEN verdict, as
it must for a release that is not signed off.

An earlier attempt in the working checkout (commit fd62da9) stopped at the
crossing check: with ``scan_en`` switching in the shift mode, the reset
synchronizers are read in that mode too and had no entry for it (3 crossings
"with no [[crossing]] entry"). Commit 1d1159f gave them one, and that attempt
was stopped before its end.

Power read 77.53 mW, against 86.33 mW for Release 1.1. The figure is not a
saving. Sign-off takes the power's activity from the whole ``workload`` run,
and the acknowledgement-packet cases had stretched that run from about 10 us
to 23 us at far lower load (macros 58.39 mW against 62.96). Commit a63cd7c
ends the activity where the full-load part ends, as in the earlier releases,
and run S22 repeats the sign-off with it. Apart from power and the drop,
which follows the power, the figures of this run equal S22's.
