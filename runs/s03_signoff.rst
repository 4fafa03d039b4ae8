S03: whole sign-off with the narrowed M8 straps and the bump feed
=================================================================

The first whole sign-off (S02) failed only on 359 markers of rule M6.W.2, the
maximum vertical width of M6 (640 nm). Every marker was a 54 nm by 1,536 nm M6
shape on an M5 strap, at each crossing with an M8 strap. The grid joins M5 to
M8 with one via stack across M6 and M7, and the stack's landing on M6 is as
tall as the M8 strap is wide (1.6 um). The M6 straps themselves are 288 nm
tall and were never marked. The router's own checker does not hold the
maximum width rules, so it reported no violation.

The M8 straps were narrowed from 1.6 um to 0.6 um (commit c6066dc). The M6
landing is now 510 nm tall. The drop does not suffer, because M8 only carries
current the 3 um between an M9 strap of one rail and the next. At the same
time the drop analysis was given the chip's assumed bumps as its feed, in
place of every block pin (commit 078bf01). Each rail has bumps at a 40 um
pitch, the VSS grid half a pitch from the VDD grid, and each bump feeds the M9
straps of its net under a 10 um pad (32 points on VDD, 24 on VSS).

The layout was rebuilt from the power grid stage on (``make final``, 4
threads, 7 minutes), and ``signoff run signoff/grysbok_rtr.toml -j 8`` judged
it in 61 minutes, with the configuration of commit 078bf01.

.. list-table::
   :header-rows: 1

   * - Figure
     - S02 (M8 1.6 um, block-pin feed)
     - S03 (M8 0.6 um, bump feed)
   * - M6.W.2 markers
     - 359
     - 0 (also 0 in a second draw of windows, ``--only drc --seed 2``)
   * - setup slack, func, SS (ps)
     - +66.5
     - +64.2
   * - hold slack, FF (ps)
     - +2.9
     - +3.7
   * - static drop VDD / VSS
     - 1.10% / 1.06%
     - 1.60% / 2.75% (limit 3%)
   * - cells after layout / hold cells
     - 54,401 / 3,214
     - 54,460 / 3,273
   * - power at TT, workload
     - not recorded
     - 86.2 mW (62.96 mW of it in the macros)

Lines from the report:

.. code-block:: text

   drop/VDD pass 1.5977 % (at most 3), 11.2 mV at u_link_w.u_replay_store.low.macro (47.112, 127.008)
   drop/VSS pass 2.7517 % (at most 3), 19.3 mV at u_reorder.bank0.high.macro (10.52, 42.384)
   setup/func/SS pass 0.064163 ns (at least 0), u_reorder.contexts.source[1].releasable/QN
       to u_reorder.advance_seq[11]/D
   hold/func/FF pass 0.003703 ns (at least 0), u_link_w.u_transmitter.replay_flit[64]/QN
       to u_reorder.contexts.source[4].releasable/SI
   port_skew/func/SS/core_clk pass 0.013812 ns (at most 0.0588), 0 of 1751 port registers over
   mutants all pass 90 % (at least 85), 27 of 30 caught
   mutants control pass 75 % (at least 70), 15 of 20 caught
   coverage lines pass 99.671 % (at least 90); branches pass 99.005 % (at least 90)
   SIGNOFF FAIL grysbok_rtr (not signed off): 27 passed; failed: drc, record

All 27 checks that judge the design passed, both modes at SS, TT and FF. The
two failures were the project's own bookkeeping. drc failed only because the
pending row for M6.W.2 had nothing left to cover, and the row was removed
(commit d2dc22f). record failed because ``runs/signoff.csv`` did not exist
yet. That needs a run with ``--record``, which is S04.

The worst VSS drop lies at the reorder bank in the south-west corner. With the
assumed bump map the nearest VSS bump is 30 um away there, since the VSS grid
starts at 40 um from the die's edge. The figure depends on that map, which the
chip team has not fixed yet. It is 0.25 points under the limit.

Clock tree
----------

The flow's clock report (``build/pnr/reports/9_final_clock.rpt``) on this
layout gives the insertion and skew of each clock, the lead of each SRAM clock
over its branch, the port registers against the mean arrival, and the hold
buffers at the macro pins:

.. code-block:: text

   clock core_clk func_slow registers 14693 insertion_mean_ps 264.5 min_ps 250.4 max_ps 277.7 skew_ps 27.3
   clock core_clk func_fast registers 14693 insertion_mean_ps 163.7 min_ps 152.5 max_ps 171.1 skew_ps 18.6
   clock hclk     func_slow registers   428 insertion_mean_ps 123.5 min_ps 120.0 max_ps 125.4 skew_ps  5.5
   sram u_link_e.u_replay_store.high.macro func_slow branch link_e  arrival_ps 205.2 lead_ps +60.7
   sram u_link_n.u_replay_store.high.macro func_slow branch link_n  arrival_ps 214.1 lead_ps +47.3
   sram u_reorder.bank0.high.macro         func_slow branch reorder arrival_ps 252.5 lead_ps +11.3
   port_registers func func_slow registers 1880 worst_from_mean_ps -14.1 over_30_ps 0
   sram_buffers total pins 61 buffers 64

The replay macros lead their branches by 47 to 61 ps at SS, against the 60 ps
of the plan, and the reorder banks by 11 to 14 ps. Sign-off's own clock check
found every port register within its bound of the mean arrival at all three
corners (worst 13.8 ps against 58.8 ps on ``core_clk``).

Own checks
----------

``make own-checks`` ran every check of the project's own on the same layout at
commit 01117d7, and ``make own-checks-fail`` showed each failing on its bad
input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input that fails it
   * - floorplan check
     - pass
     - a layout with rotated, overlapping macros and moved pins
   * - bump feed against the grid
     - pass, 32 and 24 points
     - (fails when the grid moves, by comparison)
   * - macro report from the routed database
     - pass, twelve fakeram_256x64 (16.72 x 42.0 um), no fakeram_256x128
     - one instance changed to fakeram_256x128
   * - SLVT share
     - 0.85% (465 of 54,460 logic cells, limit 32%)
     - every cell renamed to its SLVT twin
   * - hand-off views
     - pass, every file present and consistent
     - one SDC emptied and the SS model in place of the FF one
   * - four-state control outputs
     - pass, 25,129 samples, none unknown
     - ``core_rst_n`` never asserted
   * - scan flush, 16 chains
     - pass (chains 0 to 14 of 979 or 980 flops on ``core_clk``, chain 15 of
       428 on ``hclk``)
     - one SI pin in chain 7 tied low, and only chain 7 fails
   * - latency on the routed netlist
     - link 5, local 5 cycles (limits 7 and 8), the same as on RTL
     - a netlist whose ``loc_out_valid`` buffer is an inverter (checked once by
       hand)
   * - idle power ratio
     - 0.733 mW idle against 26.515 mW under the workload, 2.8% (limit 15%)
     - the workload's activity given as the idle activity

The idle and workload powers are standard-cell power at TT with the typical
corner's extracted parasitics and the activity of each bench window, without
glitches. The latency figures on RTL come from ``make latency-rtl`` and on the
routed netlist from ``make latency-routed``, both in the four-state simulator
with seed 1.

Not run or not covered
----------------------

The deck ran on 72 of 360 windows in each draw. The mutants that survive are
the three over all modules and five in control logic that S02 listed. The SRAM
timing and power rest on the typical-only macro model and are estimates.
