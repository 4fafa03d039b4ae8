S14: sign-off of the ECO configuration with the new bench cases
===============================================================

``signoff run signoff/grysbok_rtr_host_event.toml -j 8`` was run in the
working checkout at commit dab7650, which adds the cases of run M01 to the
Release 1.2 bench (``eco/host_event/tb.patch``). The ECO layout is that of
S12, unchanged, so the run mainly judges the bench, coverage, mutants and
gate-level runs on the patched RTL, and repeats every other check. Review
draws of the mutant check and ``make eco-own-checks`` ran beside it.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 431 s
   PASS  slack        36 of 36 items passed, 479 s
   PASS  bench        16 of 16 items passed, 550 s
   PASS  coverage     3 of 3 items passed, 743 s
   PASS  gatesim      24 of 24 items passed, 2646 s
   PASS  rtl          7 of 7 items passed, 2725 s
   PASS  mutants      2 of 2 items passed, 3163 s
   OPEN  equiv        5 of 6 items passed, 6246 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN grysbok_rtr_host_event (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt

It ended in SIGNOFF OPEN after 104 minutes: 29 checks passed, and ``equiv``
stayed open on the pending row with the same 4,934 registers undecided (run
E03 gives the cause). Every other figure equals S12's. The record check found
all 24 main figures within their bounds of S12's rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - S12
     - S14
   * - bench runs
     - 12 of 12 (16 items)
     - 12 of 12 (16 items)
   * - lines and branches covered
     - 99.8% and 99.2%
     - 99.8% and 99.2%
   * - mutants caught, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - gate-level runs (synthesized and routed, four starts each)
     - 24 of 24
     - 24 of 24
   * - ``rtl`` points on random cycles
     - 4,977 of 47,108
     - 4,977 of 47,108
   * - ``cells_added``, ``nets_rerouted``
     - 75, 187
     - 75, 187
   * - setup at SS, hold at FF (both modes)
     - +67.0 ps, +12.1 ps
     - +67.0 ps, +12.1 ps
   * - ``power_mw``, drop
     - 86.34, 1.62%
     - 86.34, 1.62%

The default draw of the mutant check is the same as S12's, and so are its
survivors: three clock requests held on and the reorder unit's
``rest_bypass`` term, which the README discusses. The bench cases of M01
lengthened the gate-level runs, and ``gatesim`` took 2,646 s against 2,348 s
in S12. The review draws with the new bench are in M01.

``make eco-own-checks`` passed all 14 own checks with the new bench. CI
(``.ci/run`` from a fresh clone with an empty ``HOME``) passed at commit
2b95c27 in 15.6 minutes, its ``ci-eco-signoff`` step running the ECO
configuration's ``design`` and ``bench`` with the new cases.

At commit 8de287b, which adds only records and documents, CI failed once
and then passed in 13.1 minutes. The failure came in the release
configuration's ``mutants`` check, whose RTL and bench are those of Release
1.1: ``the bench did not start: prlimit: failed to execute
.../bench0/test=link_events.sh: Text file busy``. That message means the
script that the command had just written was still open for writing when it
was started, which no input of the project decides. A run that meets it
fails, as it should, and is run again.
