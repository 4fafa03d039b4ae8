P01: replay pairs set back or flush
===================================

This run placed the first full-size netlist (42,990 cells, 13,709 flops, 12
macros, ``BUF_DEPTH`` = 3) twice, once with each replay arrangement of the plan,
and kept the set-back one. Both were taken through scan swap, the power grid,
scan stitching and timing-driven placement with ``make r9-compare`` at 4
threads.

Set back
   The replay pairs stand about 20 um inside their edges, and each link unit
   spreads over the band between the pins and its pair.

Flush
   The pairs touch their edges, and the link pins run on M5 to M7 over them.

Band figures come from ``flow/bands.tcl``. Overflow is global-route overflow at
the flow's routing capacity. The stressed column repeats the global route with
half of the tracks held back, to show where wiring runs short first.

.. list-table::
   :header-rows: 1

   * - Band
     - Set back: density, overflow, stressed
     - Flush: density, overflow, stressed
   * - link_e
     - 36.6%, 0, 0
     - 45.3%, 0, 0
   * - link_n
     - 35.1%, 1, 2
     - 50.4%, 1, 247
   * - link_s
     - 31.4%, 0, 1
     - 47.6%, 0, 1
   * - link_w
     - 45.0%, 0, 11
     - 56.1%, 0, 97
   * - centre
     - 53.5%, 0, 98
     - 52.8%, 1, 677
   * - total
     - overflow 1, stressed 232
     - overflow 7, stressed 1,300
   * - core_clk WNS at placement
     - +87.3 ps
     - +84.5 ps

The flush arrangement packs each link unit into a band 10 to 16 points denser,
and it runs out of tracks about five times sooner when the capacity is cut. The
set-back arrangement is kept. An earlier netlist ranked them the same way
(stressed 414 against 424, before the M5 pitch change below).

Power grid
----------

The first grid fed the macros only through M6 and read 18% static drop in the
estimate of ``flow/ir.tcl``. Joining the macro straps up to M8 brought it to
2.9% at a 10.8 um M5 pitch, and halving the M5 pitch to 5.4 um to 1.7% (VDD)
and 1.6% (VSS), at 54 mW in all with 3 mW per macro and bumps assumed at a
40 um pitch. The cost is more global-route pressure in the stressed run (268 to
389). This estimate rests on default activity and the typical-only macro model,
so it is an estimate. The sign-off drop needs the workload's power.

Not checked
-----------

The via stacks above M6 have not been through DRC yet, and the clock tree does
not exist, so timing here is with ideal clocks.

.. image:: place_setback.png
   :width: 45%

.. image:: place_flush.png
   :width: 45%
