S06: release run
================

``signoff run signoff/grysbok_rtr.toml -j 12 --release`` was run in the
working checkout at commit 7e79c60, on the layout that S05 rebuilt (the same
routed DEF as S03 to S05). A release run allows nothing to be open and compares
the locked limits, which the clean checkout of S05 could not. It passed in 41
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  mutants      2 of 2 items passed, 1658 s
   PASS  sdc          21 of 21 items passed, 2442 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grysbok_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of S05: setup +64.2 ps at SS, hold +3.7 ps at FF, drop
2.75% on the worse rail, 86.2 mW at TT, 27 of 30 mutants caught (16 of 20 in
control logic). The deck again ran on 72 of the die's 360 windows, as every
draw does. Two other draws (``--only drc --seed 2`` and ``--seed 3``, run
during S03 and S04) also found no marker.
