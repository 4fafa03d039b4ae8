S17: sign-off of the ECO configuration with the cases of M03
============================================================

``signoff run signoff/grysbok_rtr_host_event.toml --out
build/signoff/grysbok_rtr_host_event -j 8 --record`` was run in the working
checkout at commit d6d8c1a, which adds the cases of run M03 to the Release 1.2
bench (``eco/host_event/tb.patch``). Both layouts are those of E05, rebuilt on
this machine from an empty build folder. The review draws of M03 and ``make
eco-own-checks`` ran beside it.

A first start at commit ef166eb was stopped after four minutes, when the
``design`` check failed on the bench's monitor of the write queue:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 176 s
           fail bench/inside: 1 places where the bench reaches inside the design:
           .../eco/host_event/tb/grysbok_rtr_tb.sv:440 bind reorder

Commit d6d8c1a removed the monitor and kept the wider sweep (run M03). The
second start ended as follows:

.. code-block:: text

   PASS  design       14 of 14 items passed, 123 s
   PASS  frozen       7 of 7 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  bench        16 of 16 items passed, 590 s
   PASS  rtl          7 of 7 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  gatesim      24 of 24 items passed, 2226 s
   OPEN  equiv        5 of 6 items passed, 5179 s
           error registers: 4934 of 15131 registers' next states are undecided: u_ib_e.count[0], ...
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN grysbok_rtr_host_event (not signed off): 28 passed; open: equiv

It ended in SIGNOFF OPEN after 93 minutes, with every check passed but
``equiv``, which left the same 4,934 registers undecided as E05 and found none
different. The figures that ``--record`` wrote equal those already in
``runs/signoff.csv``, so the file is unchanged. ``make eco-own-checks`` passed
all 14 checks on the same bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - S15
     - S17
   * - bench runs
     - 12 of 12 (16 items)
     - 12 of 12 (16 items)
   * - RTL simulation of the twelve runs (sign-off's figure)
     - 8.3 s
     - 4.7 s, on a faster machine
   * - lines and branches covered
     - 1,221 of 1,223 and 601 of 606
     - 1,221 of 1,223 and 601 of 606
   * - mutants caught, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - gate-level runs (synthesized and routed, four starts each)
     - 24 of 24, 2,984 s
     - 24 of 24, 2,226 s
   * - ``rtl`` points on random cycles
     - 4,977 of 47,108
     - 4,977 of 47,108
   * - ``cells_added``, ``cells_resized``, ``nets_rerouted``
     - 75, 2, 187
     - 75, 2, 187
   * - setup at SS, hold at FF (both modes)
     - +67.0 ps, +12.1 ps
     - +67.0 ps, +12.1 ps
   * - ``power_mw``, cell area
     - 86.34, 9,971.1 um2
     - 86.34, 9,971.1 um2

The default draw of the mutant check and its survivors are those of S15. The
new cases lengthen ``core_reset`` about ninefold, and the gate-level runs of
it passed on both netlists. The coverage counts are unchanged, with lines 191
and 192 of the link receiver uncovered.
