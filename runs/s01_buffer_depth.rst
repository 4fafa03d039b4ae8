S01: cell count and buffer depth
================================

The first full-size synthesis was run at each buffer depth that the
architects accept, with ``make synth BUF_DEPTH=N`` at 4 threads, to choose the
depth that comes nearest the planned 50,000 cells. The figures are those of the
RTL at commit 1088f21, the first with every unit in place (depth 4 was run again on
that commit and gave the same count). Cells exclude the twelve macros, whose
area is 8,255.7 um2 by Liberty.

.. list-table::
   :header-rows: 1

   * - ``BUF_DEPTH``
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT
   * - 2
     - 41,258
     - 12,352
     - 819
     - 6,840.8
     - 1.5%
   * - 3
     - 43,239
     - 13,702
     - 919
     - 7,324.0
     - 2.0%
   * - 4
     - 45,285
     - 15,052
     - 1,010
     - 7,872.8
     - 1.7%

``BUF_DEPTH`` = 4 comes nearest 50,000 cells and is now the default. The design
is still about 9% under the planned count at that depth, and it is left so.

The plan expected about 9,000 flops. The design has about 15,000, mostly
because the link units hold more state than planned (about 1,000 flops each
against 830) and because the five buffers hold 2 x 4 x 128 data bits each. The
scan swap therefore adds about 1,100 um2, not the planned 660.

Depth 2 was also measured for rate. The input buffer alone carries two flits in
three cycles for each channel, as planned, but a link stream collapses to about
0.27 flits per cycle, because a full channel is answered with a negative
acknowledgement and go-back-N then costs a round trip. The unit test of the link
pair showed this. Depth 3 and 4 carry one flit per cycle.

Withdrawn memory
----------------

The platform copy that ``scripts/tech_setup.sh`` builds holds no view of
fakeram_256x128. A one-line module that instantiates it was read against the copy
once by synthesis and once by the router, and both stopped:

.. code-block:: text

   ERROR: [SV-001] probe.v:2: there is no module, interface, program or
   primitive 'fakeram_256x128'
   [ERROR ORD-2013] instance store LEF master fakeram_256x128 not found.

The same synthesis command against the stock platform exits 0.
