S22: sign-off of Release 1.3 with the power's activity on the full-load part
============================================================================

Commit a63cd7c was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` was run there with an empty ``HOME``, at the default
thread counts, from 19:24 to 20:14 on 2026-12-23 (machine time, 43 minutes).
The only change since S21 is the bench's ``workload_done_ns`` figure and the
configuration's ``[power]`` window from 0 to it. The layout is that of R02
and S21 byte for byte (routed DEF ``97c7e7fb...``). All 13 own checks and the
hold cell census passed. The sign-off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 286 s
   PASS  slack        36 of 36 items passed, 299 s
   PASS  bench        16 of 16 items passed, 535 s
   PASS  ir           2 of 2 items passed, 1811 s
   PASS  gatesim      24 of 24 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 1867 s
   PASS  mutants      2 of 2 items passed, 2026 s
   FAIL  goals        4 of 6 items passed, 0 s
   SIGNOFF FAIL grysbok_rtr (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two goals that fail:

.. code-block:: text

   bench_port_flits_per_cycle fail 0.8 (at least 1)      (listed in signoff/pending)
   power_mw fail 86.598 (at most 86.5)                    (not listed when the run started)

The hand-off check failed on the verdict, as it must. ``signoff/pending``
now lists the power goal as well, with its figure. No run has been made with
both rows, so the OPEN verdict that they would give is not shown.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S10)
     - Release 1.3 (S22)
   * - cells after layout / hold cells / on scan inputs
     - 53,556 / 2,620 / 451
     - 53,977 / 2,733 / 485
   * - cells at synthesis / registers
     - 45,929 / 15,121
     - 45,820 / 15,134
   * - cell area (um2)
     - 9,963.4
     - 10,032.4
   * - setup at SS / hold at FF, TT, SS (ps)
     - +67.1 / +11.7, +17.5, +22.8
     - +73.3 / +11.6, +20.1, +25.5
   * - power under the workload at TT, macros, standard cells (mW)
     - 86.33, 62.96, 23.4
     - 86.60, 62.96, 23.6 (clock 7.15, sequential 8.30, combinational 8.19)
   * - drop VDD / VSS at the assumed bumps
     - 1.08% / 1.62%
     - 1.04% / 1.64%
   * - idle standard-cell power against full load (own check)
     - 0.737 / 26.7 mW, 2.8%
     - 0.697 / 26.97 mW, 2.6%
   * - signal wire (mm)
     - 538.0
     - 532.0
   * - coverage, lines and branches
     - 99.7%, 99.0%
     - 99.8%, 99.2%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The workload's rates with acknowledgement packets (local input and output,
flits per cycle) are 0.800 and 0.800, 0.857 and 0.857, 0.889 and 0.888 for
two, three and four flits, with 600, 429 and 333 acknowledgement packets made
by the block; the rest of the workload carries 1.000 on every port. The
power goal is missed by 0.10 mW. The cause was not analysed and no recovery
was tried in this session. ``runs/signoff.csv`` holds this run's figures.

``make own-checks-fail`` on this layout (working checkout) showed every own
check failing on its bad input, and the hold cell census's consistency check
as well, but for the two hand-off checks, which need a package. In the clone
of this run, ``make handoff-release-fails`` failed on a package relabelled as
Release 1.0, as it must. ``make handoff-check-fails`` could not show its
check failing on a broken package, because its first step checks the intact
package, which fails on the FAIL verdict.

CI (``.ci/run`` in a fresh clone of a63cd7c with an empty ``HOME``) passed
in 8 minutes 38 seconds, with sign-off's lock, design, bench, coverage and
mutants checks on this configuration.
