Integration notes
=================

grysbok-rtr is delivered as a hard block. It is a flat, routed five-port mesh
router core in ASAP7, closed at 850 MHz on ``core_clk`` and 400 MHz on ``hclk``,
with twelve fakeram_256x64 macros inside. Its clock trees, scan chains and power grid
up to M9 are complete. You place it as one macro, feed its supply on M9, balance
your clocks against its insertion and time it either with its timing models or
flat with its netlist and parasitics. The figures below come from the routed
layout of Release 1.3, run S24, unless a row names another run.

Views
-----

``make views`` writes the views from the routed database into
``build/pnr/views``, and ``make views-check`` checks that each file is present
and consistent with the others. ``make handoff`` gathers the views, the
routed database, the sign-off's figures and timing reports and the results of
the project's own checks into ``build/handoff``, with a manifest that gives the
checksum of each file and what made it. ``make handoff-check`` checks the
package against its manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``grysbok_rtr.gds``
     - the routed layout, merged with the standard cells' layout
   * - ``grysbok_rtr.lef``
     - the abstract: outline, signal pins, supply pins and obstructions
   * - ``grysbok_rtr.v``
     - the routed netlist without physical cells (taps and fill)
   * - ``grysbok_rtr_func.sdc``, ``grysbok_rtr_shift.sdc``
     - the constraints of each mode, as resolved on the extracted clock tree
   * - ``grysbok_rtr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - a timing model of the functional mode for each corner (0.63 V and
       100 C, 0.7 V and 25 C, 0.77 V and 0 C)
   * - ``grysbok_rtr_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the extracted parasitics, one file for each corner

The GDS holds each fakeram_256x64 as the outline and pins of its LEF view,
because the platform has no drawn layout of it. Replace that cell with the
memory release's layout when you merge the chip.

Each model is written in a session that has loaded only its own corner's
libraries, from the functional constraints with the port drivers removed. Your
own drivers therefore set the input transitions that the models' tables are
indexed by. The SDC files anchor their port delays to a register pin inside the
block, so they serve flat timing with the netlist and the parasitics, not timing
with the models.

Instantiation
-------------

The module is ``grysbok_rtr``. The routed netlist has no parameters and no
supply ports, and it has the same port bits as the RTL (``BUF_DEPTH`` = 4).
Connect VDD and VSS through your global connection rules. In the RTL the scan
ports are placeholders and ``scan_out`` is driven low, because the chains are
stitched only in the layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Clock
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``
     - 4
     - resets are asynchronous at the pins
   * - link ports (n, e, s, w)
     - ``link_X_in_*`` (165), ``link_X_out_*`` (165), ``link_X_up``
     - 4 x 331
     - ``core_clk``
   * - local port
     - ``loc_in_valid``, ``loc_in_ready``, ``loc_in_flit[127:0]``,
       ``loc_out_valid``, ``loc_out_ready``, ``loc_out_flit[127:0]``
     - 260
     - ``core_clk``
   * - register port (AHB-Lite)
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]``, ``ahb_irq``
     - 87
     - ``hclk``
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - see `Scan`_
   * - total
     -
     - 1,708
     -

The block never reads ``ahb_htrans[0]``, ``ahb_hwdata[31:13]`` or
``loc_in_flit[125:112]``, so your lint will report them unloaded. The meaning of
each port is given in the interface specification.

Clocks
------

Both clock trees lie inside the block. ``core_clk`` enters at the middle of the
south edge and ``hclk`` on the east edge, and the two clocks are asynchronous
to each other. The timing models carry the insertion of each tree as the arcs
``min_clock_tree_path`` and ``max_clock_tree_path`` of its clock pin. The table
gives the earliest and latest arrival read from the Liberty models of run S24,
for a rising edge with a 20 ps transition at the pin, beside the mean arrival at
the registers with the SDC's port driver (BUFx4_ASAP7_75t_L). The means at SS
and FF come from the flow's clock report of the routed layout
(``reports/9_final_clock.rpt``), and the TT means from sign-off's clock check
of run S24, since that report covers no TT corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, model (ps)
     - ``core_clk``, mean (ps)
     - ``hclk``, model (ps)
     - ``hclk``, mean (ps)
   * - SS
     - 180.9 to 278.0
     - 256.2
     - 107.4 to 119.0
     - 120.5
   * - TT
     - 142.2 to 209.1
     - 191.7
     - 81.1 to 89.7
     - 88.4
   * - FF
     - 113.8 to 171.9
     - 154.1
     - 65.7 to 72.4
     - 70.8

The clock report gives a skew of 27.5 ps among the ``core_clk`` registers at
SS and 25.7 ps at FF. The SRAM macros are clocked ahead of their branches on
purpose, the replay stores by 55 to 71 ps and the reorder banks by 21 to 29 ps
at SS.

Build your clock trees so that your registers that talk to the block see the
clock at the block's mean arrival. Treat the block's clock pins as sinks that
already carry that insertion, and check the result against the models at your
own transition. If your clocks arrive early at the block's pins, hold at the
block's inputs fails. If they arrive late, hold at your registers fed by the
block fails.

Port budgets
~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the block's registers,
not from the clock pin. The setup uncertainty is 35 ps and the hold uncertainty
8 ps. Each interface leaves you the outside share of the cycle. The block is
closed for hold with a minimum delay of 0 ps on every port, so new data must not
reach an input before the block's mean clock arrival, and your registers fed by
the outputs must need no hold time beyond it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
     - Output load in the SDC
   * - link inputs and outputs
     - 1,176
     - 590
     - 551
     - 10 fF
   * - ``loc_*``
     - 1,176
     - 470
     - 671
     - 5 fF
   * - ``ahb_*``
     - 2,500
     - 1,100
     - 1,365
     - 5 fF

The reset pins are asynchronous. Each is bounded at 1,176 ps from the pin
without clock latency and has no hold check. Paths between ``core_clk`` and
``hclk`` are bounded the same way, as the design plan explains in section Port
budgets.

Hold margin
~~~~~~~~~~~

The block is closed to at least +10 ps of hold slack at FF in both modes,
because flat timing at a parent reads hold inside a block 4 to 6 ps worse than
the block alone. A hold slack inside the block that reads up to 6 ps lower at
the parent than in the block's own figure is therefore expected, and still met.
Sign-off reads +12.1 ps of hold at FF in both modes, +19.1 ps at TT and
+27.5 ps at SS (run S24).

The margin is set by a post-route ECO. It extracts the routed layout as
sign-off does, repairs hold at FF to 12 ps with its cells kept off the paths
that are tight for setup at SS, mends at SS the slews that its cells break, and
routes only the nets it has changed. The hold
cells number 2,756 of the block's 54,146 cells, 1,952 of them on the port
registers and 467 on scan inputs (hold cell census). The design plan explains
the margin and the ECO in section Hold margin.

Resets and configuration
------------------------

Every register in the block has a synchronous reset or none, so both clocks
must run while the resets are held. Each reset pin enters a two-flop
synchronizer in its own domain, and the core acts on ``core_rst_n`` two cycles
late. Bring the block up in this order:

1. Start ``core_clk`` and ``hclk`` and assert ``core_rst_n`` and ``hresetn``.
2. Hold both low for at least 16 ``core_clk`` cycles and 4 ``hclk`` cycles.
3. Release both resets. Either may rise first.
4. Write ``NODE`` (mesh position and node number) and ``TIMEOUT``, and
   ``IRQ_ENABLE`` if you use ``ahb_irq``.
5. Write ``CTRL`` with ``CONFIG_VALID`` set.

Writes reach the core in the order you make them, so ``NODE`` must go before
``CONFIG_VALID``, or the core routes with its reset position. Every node number
in a mesh must be unique, and ``TIMEOUT`` must exceed the link's round trip.
Until ``CONFIG_VALID`` arrives ``loc_in_ready`` stays low and every link unit
sends restart requests. After it, the links restart with their neighbours and
``loc_in_ready`` rises within 64 ``core_clk`` cycles of the end of the write.
The interface specification gives the details in sections Core reset alone,
Fabric reset alone and Link restart.

A core reset of one node needs no software on that node, because the register
block keeps the configuration and sends it to the core when the core leaves
reset. The other nodes, however, must clear their entries for the reset node
before they send to it again. The reset node starts its reorder contexts again
at sequence 0, so it takes a packet whose sequence falls in that new window as
new, even one stamped before the reset, and drops the others and counts them in
``DROPS``. If no packet from or to the reset node is in flight, write
``COMMAND`` with ``CLEAR_NODE`` and the node's number in every other node.
Otherwise run the full recovery:

1. Set ``INJECT_STOP`` in every node.
2. Wait until ``DRAINED`` in ``STATUS`` reads 1 in every node.
3. Write ``CLEAR_ALL`` in every node, then clear ``INJECT_STOP``.

The interface specification describes both procedures in section Configuration
and commands.

Pins and abstract
-----------------

Place the block in orientation R0 (N). The abstract gives no symmetry, and the
link ports are named after the mesh directions of their edges. The outline is
194.832 x 177.120 um. Every signal pin is a single shape at the die edge, and
the pins of an edge alternate between its two layers, at least 0.384 um apart on
each. Spans are counted from the lower left corner, in x on the north and south
edges and in y on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pin groups and their spans (um)
     - Pins
   * - north
     - M5, M7
     - ``link_n_*`` (331) from 81.4 to 144.7
     - 331
   * - east
     - M4, M6
     - ``ahb_*`` (87) from 10.3 to 87.5, with ``hresetn`` at 74.8 and ``hclk``
       at 75.2, then ``link_e_*`` (331) from 88.7 to 152.0
     - 420
   * - south
     - M5, M7
     - ``loc_*`` (260) from 10.3 to 91.4, ``core_clk`` at 102.9 and
       ``core_rst_n`` at 103.3, then ``link_s_*`` (331) from 103.6 to 167.0
     - 593
   * - west
     - M4, M6
     - ``scan_in`` (16), ``scan_out`` (16) and ``scan_en`` from 10.3 to 88.3,
       then ``link_w_*`` (331) from 88.7 to 152.0
     - 364

The abstract contains the outline, the 1,708 signal pins on M4 to M7, the two
supply pins on M9 and obstructions. The obstructions follow the routed shapes
on M1 to M8 in merged rectangles, the M8 straps of the power grid included,
and a single M9 rectangle covers the core, straps included. The abstract also
carries shapes on the threshold-voltage implant layers (LVTN, LVTP, SLVTN and
SLVTP). Tracks over the block that no obstruction covers are left open to your
router, so put a routing blockage over the block if you want no wire of yours
there.

Power
-----

The supply pins are the M9 straps of the block's grid, 32 of VDD and 32 of VSS.
In the abstract of run S24 (as of G01) each strap is 1.9 um wide and runs from y = 2.151 um
to y = 174.969 um. The straps of each net stand at a 6 um pitch, and the two
nets alternate 3 um apart (VDD centred at x = 6.66 um plus multiples of 6 um,
VSS at 3.66 um plus multiples of 6 um). The LEF names the supply pins, and the
netlist does not.

Sign-off fed the grid at assumed bumps, because the chip's bump map
was not fixed. Each rail has bumps at a 40 um pitch, the rails half a pitch
apart in x and in y, with the first VDD bump half a pitch in from the die's
lower left corner at (20, 20) um and the first VSS bump at (40, 40) um. Each
bump feeds the M9 straps of its net under a 10 um pad, which gives 20 VDD bumps
with 32 feed points and 16 VSS bumps with 24. ``make bump-sources`` derives the
points from the routed DEF, and ``make bump-sources-check`` fails when they no
longer match the ``[power]`` table of the sign-off configuration. The drop was
computed statically at TT (0.7 V) with the workload's power, against a limit of
3% on each rail. Check it again against your own bump map.

.. list-table::
   :header-rows: 1

   * - Bump map
     - VDD drop
     - VSS drop
     - Worst point
     - Run
   * - assumed map
     - 1.03% (7.20 mV)
     - 1.64% (11.5 mV)
     - VSS at the south-west reorder bank (``u_reorder.bank0.high.macro``,
       10.52, 42.384 um), about 30 um from the nearest VSS bump
     - S24
   * - phases swapped (VSS bumps half a pitch in)
     - 1.46% (10.2 mV)
     - 0.87% (6.10 mV)
     - VDD at the same reorder bank
     - R03 layout, ``make ir-variants``
   * - assumed map without the VSS bump at (40, 40) um
     - 1.03% (7.20 mV)
     - 2.34% (16.4 mV)
     - VSS at the same reorder bank
     - R03 layout, ``make ir-variants``

``make ir-variants`` runs the two alternatives. The VSS drop is the one to
watch, because the VSS bumps start a whole pitch in from the die's corner,
where the south-west reorder bank stands.

Power at TT is summarized below. Sign-off counts 3 mW for each macro on top of
the power that the macro's typical Liberty model gives, for both the power
figure and the drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - whole block under the workload
     - 85.69 mW
     - S24
   * - twelve macros under the workload
     - 62.96 mW, about 5.2 mW each
     - S24
   * - standard cells under the workload (clock 6.23, sequential 8.29,
       combinational 8.21)
     - 22.7 mW
     - S24
   * - standard cells idle, against the workload in the same check
     - 0.732 mW against 25.9 mW, 2.8% (limit 15%)
     - S24

The idle-power check runs its own power analysis of the standard cells with the
typical corner's parasitics and the activity of each bench window, so its
full-load figure differs from sign-off's.

Scan
----

The block has sixteen scan chains. They are stitched by location after global
placement and ordered again on the built clock tree: each chain keeps to its
own region of the die, its flops are grouped by leaf clock net, and the leaf
nets follow their falling clock arrival, so that no hop captures on a later
leaf net than it launches. No chain mixes the two clocks, and the release needs
no lock-up latch. A latch that the flow places on a later change of the tree
is named ``scan_lockup_N`` and appears in the chain report ahead of the flop
that it feeds.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 2, 4 and 6
     - ``core_clk``
     - 981
   * - 0, 1, 3, 5 and 7 to 14
     - ``core_clk``
     - 980
   * - 15
     - ``hclk``
     - 431
   * - total
     -
     - 15,134

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate, so every gate is open in shift. Hold it low in functional
operation. In the shift mode it is timed as a switching input with the scan
ports' budget against each clock: change it between 0 and 4,000 ps after the
mean clock arrival of an edge (256 ps at SS and 154 ps at FF after the
``core_clk`` pin, 121 ps and 71 ps for ``hclk``). Its buffer tree reaches every
scan enable within 557 ps at SS, and the shortest path takes 48 ps at FF with
16 ps of hold slack (run R03). Leave at least one shift period (10 ns) from the
last shift edge to the capture edge, and again from the capture edge to the
first shift edge, so that ``scan_en`` has settled at every flop and clock gate
with more than 5 ns to spare. In the capture cycle pulse ``core_clk`` and
``hclk`` at least one shift period apart, or only one of them, because the
paths between the two clocks are bounded at 1,176 ps but have no hold
check. The shift mode runs both clocks at 100 MHz (10 ns). Chains 0 to 14
shift on ``core_clk`` and chain 15 on ``hclk``, and the scan ports take 4,000 ps
outside the block from the mean clock arrival of their chain's clock. In the
functional mode the scan ports are bounded at 1,176 ps without clock latency
and have no hold check. The order of the flops in each chain is listed in the
layout's scan chain report (``build/pnr/reports/scan_chains.txt``), and the
scan flush check shifts through every chain of the routed netlist (S24).

The SRAM contents are not tested by this block, and the block has no test
access of its own to its macros. The chip's memory test must cover the twelve
macros.

Memories
--------

The block uses the memory release's fakeram_256x64 and no other memory. The
withdrawn fakeram_256x128 is never referenced. The technology set-up removes
every view of it from the platform copy that the flow reads, and
``make macro-report`` lists the macros of the routed database by shape and
fails on a withdrawn shape. Each 256 x 128 store is two macros side by side,
the upper half (bits 127:64, ``high``) on the left in orientation N and the
lower half (``low``) on its right in FN. The replay stores are ``u_link_X.u_replay_store.{high,low}.macro``
for the four links, each pair about 20 um inside its link's edge, and the
reorder banks are ``u_reorder.bank{0,1}.{high,low}.macro``, in one row
21.6 um above the die's south edge, on its west half.

Limits of the views
-------------------

Keep these limits in mind when you time and sign off the chip with the views:

* The platform has one set of extraction rules, so the three SPEF files carry
  the same resistance and capacitance (89.49 pF in each in run S24, the sum
  of the nets' total capacitance).
  The spread between the corners is that of the cells only.
* The timing models describe the functional mode alone. Time the shift mode
  flat, with the netlist, the parasitics and ``grysbok_rtr_shift.sdc``.
* The models leave out every exception that names ``-to`` or ``-through``
  points. Here these are the delay bound and the hold exception on
  ``scan_out``, so the models time ``scan_out`` as a plain clocked output and
  are tighter there than sign-off.
* The models keep their early delays in timing groups marked
  ``sdf_cond "1'b1"``. They have been read back only in the router, so check
  that your timer takes those groups as the early delays.
* fakeram_256x64 has a typical timing model only. The constraints derate it
  by 10% where the cells take 5%, and at SS and FF it keeps its typical delays.

For these reasons the following figures are estimates: the slack of every path
that starts or ends at a macro, the macro power and with it the block's power
and static drop, and the SS and FF timing of the wires. The power figures also
leave out glitches, because the activity comes from a simulation without cell
delays.
