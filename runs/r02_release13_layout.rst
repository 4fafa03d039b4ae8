R02: Release 1.3 laid out from its own synthesis
================================================

Release 1.2 was a functional ECO on the routed Release 1.1 database, and
sign-off's equivalence check of that layout against a new synthesis of the
patched RTL stayed undecided in every run (E02 to E06). Release 1.3 adds three
RTL fixes and the ``scan_en`` timing of the shift mode to that change, and a
further ECO would have met the same check. The release is therefore laid out
as a new run: ``make final`` from synthesis of ``rtl/``, with the floorplan,
macro places, pins, power grid, scan and clock tree scripts of Release 1.1
unchanged, at 4 threads. Each layout took about 5 minutes.

Three layouts were made on the way. The figures are the flow's own reports
(``build/pnr/reports/9_final.rpt`` and ``8_eco_*_after.rpt``), with the
router's extraction, before sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells / hold cells
     - Cell area (um2)
   * - RTL of Release 1.2, shift mode with ``scan_en`` held at 1 (commit cac7262)
     - +62.3
     - +10.6
     - 53,863 / 2,411
     - 10,008.2
   * - RTL of Release 1.3 (commit 973389a), same constraints
     - +49.3
     - +12.7
     - 53,863 / 2,877
     - 10,031.0
   * - RTL of Release 1.3 with ``scan_en`` timed in the shift mode (commit
       fd62da9, the release's layout)
     - +70.9
     - +9.9 (+11.5 in the post-route ECO's check at FF)
     - 53,977 / 2,733
     - 10,032.4

The second layout's worst setup path ran from the switch's ``read_vc_q`` to
a clock gate's enable through 27 levels, logic that the fixes do not touch,
and missed the flow's +50 ps aim. With ``scan_en`` timed, the repairs from the
clock tree on see its paths as well. They rebuilt its tree (553 cells in 9
levels, against a chain of 308 buffers 13 deep that placement had built while
the shift mode held it constant) and sized the rest differently, and setup
came back to +70.9 ps. The scan_en report of the final stage reads:

.. code-block:: text

   scan_enable tree cells 553 levels 9 flop_pins 15134 gate_pins 1013
   scan_enable flop shift_slow setup pins 15134 timed 15134 longest_ps 410.6 slack_ps 5411.4 worst_slack_ps 5354.9
   scan_enable gate shift_slow setup pins  1013 timed  1013 longest_ps 425.3 slack_ps 5223.3 worst_slack_ps 5223.3
   scan_enable flop shift_fast hold  pins 15134 timed 15134 shortest_ps  51.5 slack_ps   27.5 worst_slack_ps   21.4
   scan_enable gate shift_fast hold  pins  1013 timed  1013 shortest_ps  53.4 slack_ps   62.3 worst_slack_ps   58.5

Synthesis gave 45,832 cells and 15,134 registers (Release 1.1: 45,929 and
15,121), 1,013 clock gates and 1.5% SLVT. Global routing had no overflow,
and the router left no DRC violation. The sixteen chains hold 980 or 981
core_clk flops and 431 hclk flops, with no lock-up latch. The picture is
``routed_r02.png``.

The first trial with ``scan_en`` timed, on the Release 1.1 RTL in a separate
checkout, cut the paths from one clock's scan budget to the other clock's
pins with a false path. Sign-off's crossing check in the shift mode failed it
("no bound on the paths to clockgate$_541/SE"), and the constraints bound
them by one shift period instead. Sign-off's timing checks then passed there
(8 of 8, 31 minutes). The same change made sign-off's crossing check read the
reset synchronizers in the shift mode, which failed on the release's layout
until the configuration gave them an entry for that mode (commit 1d1159f).
