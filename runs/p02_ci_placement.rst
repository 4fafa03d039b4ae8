P02: placement of the final RTL in a clean checkout
===================================================

This run is the CI entry point (``bash .ci/run``, which runs ``make ci``) on a
fresh clone of commit a984925, with an empty build folder and an empty home
folder. It is the first placement of the RTL with every unit finished,
``BUF_DEPTH`` = 4, the restart wait of the link units and port buffers at
placement. It took 16 minutes on this machine, with the flow at 4 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off of lock, design, bench and mutants
     - PASS (12 bench runs, 27 of 30 mutants caught over all modules, 15 of 20
       in control logic)
   * - synthesis
     - 45,929 cells, 15,121 flops, 1,014 clock gates, 7,952.6 um2, SLVT 1.3%
   * - floorplan
     - core 190.512 x 172.800 um, die 194.832 x 177.120 um, aspect 1.103,
       starting utilization 53.10%
   * - scan
     - 15 core_clk chains of 979 to 980 flops, one hclk chain of 428
   * - placement
     - 54,425 cells, 9,572.7 um2 of cells, SLVT 2.4%
   * - core_clk setup at placement (slow corner, ideal clocks)
     - WNS +114.5 ps, TNS 0
   * - hclk setup at placement
     - WNS +809.6 ps
   * - equivalence of the placed netlist with the RTL
     - EQUIVALENT (exit 0), scan_en held at 0, scan outputs taken off both sides
   * - early sign-off of the placed layout
     - PARTIAL, with lock, placement, sdc, constrained and exceptions passing
   * - floorplan check
     - passes on the scan-swapped and the placed layout, and fails on a copy
       with turned macros and a moved north pin, as it must

Compared with P01 the core grew from 186.192 x 168.480 um to 190.512 x
172.800 um for the deeper buffers, and setup slack at placement rose from
+87.3 ps to +114.5 ps. The port buffers added at placement take the port paths
off the internal logic.

The macro figures rest on the typical-only SRAM model and are estimates. Nothing
here is timed with a clock tree or extracted wires.

.. image:: place_p02.png
   :width: 60%
