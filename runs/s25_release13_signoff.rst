S23 to S25: sign-off of Release 1.3 with the BUFx12 root buffer
===============================================================

Each run cloned the named commit into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` there with an empty ``HOME``, at the default thread
counts. Each rebuilt the layout of R03 byte for byte (routed DEF
``78773a09...``).

S23: commit 9f71875, 23:12 to 00:25 (73 minutes)
------------------------------------------------

Two review draws of the mutant check (run M04), the idle gate check's trials
and ``make ir-variants`` ran beside it for much of the time. All 13 own checks
and the hold cell census passed. The sign-off ended in SIGNOFF FAIL with 25
checks passed, ``gatesim`` failed and the goals open:

.. code-block:: text

   FAIL  gatesim      17 of 24 items passed, 2900 s
         fail final/test=retry: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
         fail final/test=credits: ... not run, since test=retry.seed1 had timed out
   OPEN  goals        5 of 6 items passed, 0 s
         fail bench_port_flits_per_cycle: 0.8 (at least 1) [open: ...]

S24: commit e41d638, 00:26 to 01:36 (70 minutes)
------------------------------------------------

The commit adds only the idle gate check's probe of the gate cells' pins, an
own check. Nothing else ran on the machine. The result was the same: every
own check and the census passed, and the sign-off ended in SIGNOFF FAIL on
``gatesim`` (18 of 24, the gate-level ``retry`` run past 20 minutes on every
seed, five runs after it not started) with the rate goal open. Every figure
of the report equals S23's but the RTL simulation's time. The whole run took
70 minutes, where S22 took 43 minutes at the R02 layout on the machine of
the previous session, and the flow alone took 11.6 minutes, against about 5.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        36 of 36 items passed, 360 s
   PASS  bench        16 of 16 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 1010 s
   PASS  routing      6 of 6 items passed, 2559 s
   FAIL  gatesim      18 of 24 items passed, 2840 s
   PASS  power        4 of 4 items passed, 2866 s
   PASS  drc          3 of 3 items passed, 3048 s
   PASS  ir           2 of 2 items passed, 3121 s
   PASS  mutants      2 of 2 items passed, 3254 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL grysbok_rtr (not signed off): 25 passed; failed: gatesim; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, R02 (S22)
     - Release 1.3, R03 (S23, S24)
   * - cells after layout / hold cells / on scan inputs
     - 53,977 / 2,733 / 485
     - 54,146 / 2,756 / 467
   * - cell area (um2)
     - 10,032.4
     - 9,911.0
   * - setup at SS / hold at FF, TT, SS (ps)
     - +73.3 / +11.6, +20.1, +25.5
     - +57.1 / +12.1, +19.1, +27.5
   * - power under the workload at TT, macros, standard cells (mW)
     - 86.60, 62.96, 23.6 (clock 7.15, sequential 8.30, combinational 8.19)
     - 85.69, 62.96, 22.7 (clock 6.23, sequential 8.29, combinational 8.21)
   * - drop VDD / VSS at the assumed bumps
     - 1.04% / 1.64%
     - 1.03% / 1.64%
   * - idle standard-cell power against full load (own check)
     - 0.697 / 26.97 mW, 2.6%
     - 0.732 / 25.95 mW, 2.8%
   * - signal wire (mm)
     - 532.0
     - 532.2
   * - SLVT share of the logic cells
     - 0.56%
     - 0.63%
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - mutants, all and control (default draw)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The gate-level ``retry`` run of seed 1 was then started from S24's compiled
bench, with the command line that sign-off wrote, while S25 ran beside it. It
passed ("run retry: 410773 cycles, 67889 packets, 0 missing, 0 errors",
BENCH PASS) after 1,460 s of wall time, 483 us of simulated time at 331 ns
a second. The run is 483 us long on the RTL as well, so the time-out came
from the simulation's speed on this machine, which ranged from 220 to 420 ns
a second over S24's other gate-level runs, and not from a hang.

S25: commit 2f11315
-------------------

The commit sets ``patience = 2`` in the sign-off configuration, which doubles
every time-out of the command.
It ran from 01:46 to 03:05 (79 minutes), beside the measurement of the
``retry`` run above for its first half hour and nothing else after it. All 13
own checks and the hold cell census passed. The sign-off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 245 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  rtl          7 of 7 items passed, 1458 s
   PASS  power        4 of 4 items passed, 2140 s
   PASS  ir           2 of 2 items passed, 3266 s
   PASS  gatesim      24 of 24 items passed, 3406 s
   PASS  drc          3 of 3 items passed, 3480 s
   PASS  mutants      2 of 2 items passed, 3667 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN grysbok_rtr (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The gate-level ``retry`` runs took 1,210 to 1,407 s each and passed. The one
open item is the rate goal that ``signoff/pending`` lists
(``bench_port_flits_per_cycle`` 0.8). Every figure of the report equals S24's
but the RTL simulation's time, and ``runs/signoff.csv`` now holds this run's
figures. The hand-off check failed on the OPEN verdict, as it must.
