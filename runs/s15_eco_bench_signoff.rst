S15: sign-off of the ECO configuration with the cases of M02
============================================================

``signoff run signoff/grysbok_rtr_host_event.toml -j 8`` was run in the
working checkout at commit b22b569, which adds the cases of run M02 to the
Release 1.2 bench (``eco/host_event/tb.patch``) and changes the reference
model. The ECO layout is that of S12, unchanged. The run also tries the
equivalence check again with the command as installed (1.6d). The review
draws of M02 and ``make eco-own-checks`` ran beside it.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 341 s
   PASS  slack        36 of 36 items passed, 451 s
   PASS  coverage     3 of 3 items passed, 1293 s
   PASS  bench        16 of 16 items passed, 1398 s
   PASS  gatesim      24 of 24 items passed, 2984 s
   PASS  rtl          7 of 7 items passed, 3068 s
   PASS  mutants      2 of 2 items passed, 3251 s
   OPEN  equiv        5 of 6 items passed, 6173 s
           error registers: 4934 of 15131 registers' next states are undecided: u_ib_e.count[0], ...
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN grysbok_rtr_host_event (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

It ended in SIGNOFF OPEN after 103 minutes, with every check passed but
``equiv``. The equivalence check left the same 4,934 registers undecided as
in S12, S14 and E03 (its ``points.txt`` equals E03's line for line) and found
none different, so the cause that E03 measured stands and the row in
``signoff/pending`` stays. The record check found all 24 main figures within
their bounds of S12's rows, so ``runs/signoff.csv`` was not renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - S14
     - S15
   * - bench runs
     - 12 of 12 (16 items)
     - 12 of 12 (16 items)
   * - RTL simulation of the twelve runs (sign-off's figure)
     - 4.3 s
     - 8.3 s
   * - lines and branches covered
     - 99.8% and 99.2%
     - 99.8% and 99.2% (1,221 of 1,223 and 601 of 606)
   * - mutants caught, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - gate-level runs (synthesized and routed, four starts each)
     - 24 of 24, 2,646 s
     - 24 of 24, 2,984 s
   * - ``rtl`` points on random cycles
     - 4,977 of 47,108
     - 4,977 of 47,108
   * - ``cells_added``, ``nets_rerouted``
     - 75, 187
     - 75, 187
   * - setup at SS, hold at FF (both modes)
     - +67.0 ps, +12.1 ps
     - +67.0 ps, +12.1 ps
   * - ``power_mw``, cell area
     - 86.34, 9,971.1 um2
     - 86.34, 9,971.1 um2

The saturation case makes the ``retry`` run the longest by far. On the
routed netlist each of its four starts took 675 to 706 s, against 110 to
141 s in S14, and on the synthesized netlist 155 to 180 s. The gate-level
runs are spread over the job slots, so ``gatesim`` grew only from 2,646 to
2,984 s, and the whole run is still bounded by the equivalence check.

The default draw of the mutant check and its survivors are those of S14: three
clock requests held on and the reorder unit's ``rest_bypass`` term, which the
README discusses. No drawn mutant lands on the lines that the patch adds.

``make eco-own-checks`` passed all 14 own checks with the new bench (the
four-state check, the idle clock gates, the latency on the RTL and on the
routed netlist and the idle power ran again, the others were up to date).

Not run here: the release configuration, whose RTL, bench and layout are
unchanged since S12, and CI, which runs on landing.
