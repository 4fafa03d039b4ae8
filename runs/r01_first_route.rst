R01: first clock tree, routing and GDS
======================================

The stages after placement (``make final``: clock tree, global route, detailed
route, final report, GDS merge) were run on the netlist of P02 (45,929
cells, ``BUF_DEPTH`` = 4), with the stage scripts of commit 3c3f34f at 4
threads. The sign-off command then judged the routed layout with
``--only placement,routing,slack,electrical``, in both modes and at the three
ASAP7 corners, with parasitics that it extracted itself. No other sign-off
check has been run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - Router DRC
     - Cells
     - Hold cells
   * - clock tree (flow's report)
     - +37.8
     - +4.1
     -
     -
     - 54,068
     - 2,881
   * - global route (flow's report)
     - +34.5
     - +0.3
     - 0
     -
     - 54,154
     - 2,967
   * - detailed route (flow's report)
     - +53.4
     - +5.0
     - 0
     - 0
     - 54,401
     - 3,214
   * - final (flow's report)
     - +53.4
     - +3.6
     - 0
     - 0
     - 54,401
     - 3,214
   * - sign-off, extracted
     - +66.5
     - +2.9
     - 0
     - 0 (router's checker)
     - 54,401
     -

Sign-off's items all passed: placement (legal, taps within 12.42 um of 30),
routing (no open, short or rule violation, no signal above M7), slack in
``func`` and ``shift`` at SS, TT and FF, and electrical (worst slew 0.199 ns of
0.32, worst load 9.6 fF of 23.0). Lines from its report:

.. code-block:: text

   setup/func/SS pass 0.066498 ns, u_reorder.contexts.source[1].releasable/QN
       to u_reorder.advance_seq[11]/D
   hold/func/FF pass 0.002863 ns, u_local.main_flit[76]/QN
       to u_reorder.write_queue.older_flit[8]/SI
   output_setup/func/SS pass 0.36992 ns, u_link_e.u_transmitter.out_valid
       to link_e_out_valid
   rules pass 0 violations; opens pass 0 of 58138 signal nets open

The worst setup path is the reorder unit's one-cycle release decision feeding
the sequence advance, which the statement of work names as the block's hardest
path. The worst hold paths end on scan inputs (SI pins) in the register block's
snapshot and the reorder write queue. Cell utilization rose from 53.1% at the
start to 56.4% with the tree, repairs and 3,214 hold cells.

Not run on this layout: gate-level simulation, equivalence of the routed netlist,
crossings, structure, clocks (skew and port registers), power, static drop, DRC
and LVS of the GDS, and coverage. The clock figures above were not judged by the
sign-off command. The macro timing rests on the typical-only SRAM model, so the
figures are estimates.

.. image:: routed.png
   :width: 60%
