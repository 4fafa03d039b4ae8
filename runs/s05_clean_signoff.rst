S05: make signoff from a clean checkout
=======================================

Commit 595875a was cloned into an empty folder, and ``make signoff`` was run
there with an empty ``HOME`` and no ``build/`` folder, at the default thread
counts (4 for each tool, 8 for the sign-off command). It ran synthesis, every
layout stage, the hand-off views, the project's own checks and the whole
sign-off in 60 minutes, and exited 0.

The routed DEF that it built is byte for byte the one of S03 and S04
(``sha256`` 1f4828bf...), and the record check passed on every item.

.. code-block:: text

   check-floorplan          PASS
   bump-sources-check       PASS
   macro-report             PASS
   slvt-share               PASS
   views-check              PASS
   four-state               PASS
   scan-shift               PASS
   latency-routed           PASS
   idle-power               PASS
   PASS  drc          3 of 3 items passed, 2200 s
   PASS  mutants      2 of 2 items passed, 2432 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grysbok_rtr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - S05
   * - setup slack, SS (ps)
     - +64.2
   * - hold slack, FF (ps)
     - +3.7
   * - static drop VDD / VSS
     - 1.60% / 2.75%
   * - power at TT, workload
     - 86.2 mW
   * - DRC markers judged
     - 0
   * - mutants caught
     - 27 of 30 (90%), 16 of 20 in control logic (80%)
   * - coverage
     - 99.7% of lines, 99.0% of branches

The locked limits were not compared in the clean folder, since it has no copy
of them beside it. The same configuration compared them in S04 (lock, 2 of 2
passed), and the limits have not changed since.

Seven mutants survive. Two of them (``link_unit.v`` line 248 and
``input_buffer.v`` line 163) and a third in control logic (``input_buffer.v``
line 158) keep a unit clock requested, which changes only power. The others
are the switch allocator's waiting-request term in its load count, bit 4 of a
reorder node compare, the reorder unit's body-flit bypass term and the
acknowledgement state of source 9. No port-level test for them was found.
