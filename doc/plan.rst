Design plan
===========

grysbok-rtr is a five-port mesh router core in ASAP7, flat, clocked at 850 MHz.
Four link units with CRC, go-back-N retry and SRAM replay stores, five input
buffers of two virtual channels, a switch allocator with a 5x5 128-bit crossbar,
a reorder unit that ejects packets in order, a local port and an AHB-Lite
register block make up the block. What it does at its ports is specified in
the interface specification. This document gives the implementation: pipeline,
units, memories, clocks and floorplan, with the sizes and margins that follow
from them.

Pipeline
--------

Latency is counted in ``core_clk`` edges from the edge that captures a flit in
the receiver's input register (edge 1) to the edge at which the testbench first
samples it at the output port. The output register is loaded at edge 5 and
sampled at the next edge, so the testbench measures 5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Link in to link out
     - Link in to local out
   * - 1
     - receiver input register
     - same
   * - 2
     - CRC and sequence check, write to the virtual channel, route candidates
     - same
   * - 3
     - switch allocation (grant register)
     - same
   * - 4
     - crossbar output register (transmit staging)
     - crossbar output register (reorder input)
   * - 5
     - sequence stamp, CRC, replay write, link output register
     - window check, bypass into the local output register
   * - measured
     - 5, against a limit of 7
     - 5, against a limit of 8

Units
-----

Port numbers are fixed across the design: 0 north, 1 east, 2 south, 3 west,
4 local. A route mask has one bit for each output in that order.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Clock
     - Contents
   * - ``link_unit``
     - 4
     - ``core_clk`` for the input register, link gate for the rest
     - receiver, transmitter with a three-entry staging FIFO, replay store
       (``rtr_sram_256x128``), restart and pause control, counters
   * - ``input_buffer``
     - 5
     - gate of its link unit, or the local gate
     - two virtual channels of ``BUF_DEPTH`` flits in flops, route candidates
   * - ``switch_alloc``
     - 1
     - switch gate
     - output choice by load, separable allocation, output ownership, credits
   * - ``crossbar``
     - 1
     - switch gate
     - one 4:1 multiplexer and output register per output
   * - ``reorder``
     - 1
     - reorder gate
     - input queue, 32 contexts, store of two banks (two ``rtr_sram_256x128``),
       release, acknowledgement bookkeeping, local output register
   * - ``local_port``
     - 1
     - local gate
     - host input, stamping table, acknowledgement packets
   * - ``regs``
     - 1
     - ``hclk`` and ``core_clk``
     - AHB-Lite slave, configuration, crossings, snapshot, events
   * - ``rtr_sync``, ``rtr_clock_gate``, ``rtr_sram_256x64``, ``rtr_sram_256x128``
     -
     -
     - wrappers for synchronizers, clock gates and SRAM macros

Unit interfaces
---------------

Every unit has ``clk`` (its gated clock), ``rst_n`` (the synchronized core
reset, active low, acted on synchronously) and a ``clock_request`` output. The
top drives each unit gate's enable from ``clock_request``. A unit must hold
``clock_request`` high in every cycle in which any of its registers could change
at the next edge: while ``rst_n`` is low and for one cycle after, while it holds
a flit, a credit or free-slot update, an owed or unacknowledged item or a running
timer, and whenever one of its inputs brings an event (a flit, a credit, a
command, ``cfg_update``, a change of ``link_up``). Every event pulse that a unit
drives from a register is cleared in the next cycle, so the unit keeps its clock
for that cycle too.

Configuration and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

``regs`` drives these from ``core_clk`` registers that are not gated.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_valid``
     - 1
     - ``CONFIG_VALID`` as the core holds it
   * - ``cfg_inject_stop``
     - 1
     - ``INJECT_STOP``
   * - ``cfg_x``, ``cfg_y``
     - 3 each
     - this node's mesh position
   * - ``cfg_node``
     - 5
     - this node's number
   * - ``cfg_timeout``
     - 12
     - replay timeout in cycles, already raised to 16 where it is lower
   * - ``cfg_update``
     - 1
     - one-cycle pulse in the cycle after any of the above changed
   * - ``cmd_valid``
     - 1
     - one-cycle pulse. Every unit acts on the command at the next edge.
   * - ``cmd_node``
     - 5
     - node for ``cmd_clear_node``
   * - ``cmd_clear_node``, ``cmd_clear_all``, ``cmd_clear_counters``, ``cmd_clear_events``
     - 1 each
     - the command bits, valid with ``cmd_valid``

Link unit to input buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``write_valid``, ``write_vc``, ``write_flit[127:0]``
     - writer
     - combinational. The buffer stores the flit at the next edge.
   * - ``vc_count[2*3-1:0]``
     - buffer
     - registered occupancy of each channel (3 bits each, channel 0 low). It
       includes every write up to the last edge and drops at the edge that pops
       a flit. The writer may write to a channel only while its count is below
       ``BUF_DEPTH``. A slot is therefore held for three cycles (written, granted,
       popped), and ``BUF_DEPTH`` = 3 carries one flit per cycle per channel.

The local port is the writer of input buffer 4, with the same signals.

Input buffer to switch allocator and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``head_valid[1:0]``
     - buffer
     - the channel has a flit that is not already granted
   * - ``head_first[1:0]``, ``head_last[1:0]``
     - buffer
     - that flit is a head (types 01 and 00) or a tail (types 10 and 00)
   * - ``head_route[2*5-1:0]``
     - buffer
     - the permitted minimal outputs of that flit's packet under the odd-even
       turn model, computed when its head was written
   * - ``read_valid``, ``read_vc``
     - allocator
     - registered grant. During this cycle ``read_flit`` is the head flit of
       channel ``read_vc``, and the buffer pops it at the next edge. The
       ``head_*`` outputs already describe the flit behind it.
   * - ``read_flit[127:0]``
     - buffer
     - the granted flit

Allocator to crossbar and outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``select_valid[4:0]``, ``select_input[5*3-1:0]``
     - allocator
     - registered. Output o takes ``read_flit`` of input ``select_input[o]``
       at the next edge.
   * - ``out_valid[4:0]``, ``out_flit[5*128-1:0]``
     - crossbar
     - output registers. Output 0 to 3 feed the link transmitters, output 4 the
       reorder input.
   * - ``credit_return[4:0]``
     - link units, reorder
     - registered one-cycle pulses. Each returns one credit to the allocator. A
       link unit returns one when a flit leaves the crossbar register or its
       staging FIFO (sent or discarded). The allocator may use a returned credit
       for the grant at the next edge.

The allocator starts with ``STAGE_DEPTH`` = 3 credits for each link output (the
staging FIFO) and ``QUEUE_DEPTH`` = 4 for the local output (the reorder input
queue). Credits, flits in the crossbar
register and flits in the staging FIFO always add up to the depth. The loop is
grant, crossbar register, output register with the credit pulse, then the next
grant, so three credits carry one flit per cycle.

Reorder unit and local port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``owed_query_node[4:0]``
     - local port
     - combinational. The node of the head that the local port is stamping.
   * - ``owed_valid``, ``owed_seq[11:0]``
     - reorder
     - combinational from registers. A release acknowledgement is owed to that
       node, with this sequence.
   * - ``owed_taken``, ``owed_taken_node[4:0]``
     - local port
     - the head stamped at the next edge carries the debt. The reorder unit
       clears it at that edge.
   * - ``ack_request_valid``, ``ack_request_node[4:0]``, ``ack_request_x[2:0]``, ``ack_request_y[2:0]``, ``ack_request_seq[11:0]``
     - reorder
     - registered. A one-flit acknowledgement packet is due to that node.
   * - ``ack_request_taken``
     - local port
     - the local port writes that packet at the next edge, and the reorder unit
       clears the debt then.
   * - ``release_ack_valid``, ``release_ack_node[4:0]``, ``release_ack_seq[11:0]``
     - reorder
     - registered one-cycle pulse. A head (or an acknowledgement packet) from
       that node arrived with ack_valid set. The stamping entry for the node
       takes it.

Status and counters
~~~~~~~~~~~~~~~~~~~

Each unit keeps its own counters and sticky events, clears them on
``cmd_clear_counters`` and ``cmd_clear_events``, and drives them to ``regs`` from
registers. A link unit drives ``crc_errors``, ``nacks``, ``replays`` (16 bits
each), ``link_running``, the events ``event_link_error``, ``event_timeout`` and
``event_link_down``, and ``drained``. The reorder unit drives ``drops``,
``cut_packets``, ``event_drop`` and ``drained``. The local port drives
``host_errors`` and ``drained``. The switch unit drives ``drained``.

Memories
--------

Every 256 x 128 store is two fakeram_256x64 macros side by side (bits [63:0] and
[127:64]) with one address, clock, chip enable and write enable, reached only
through ``rtr_sram_256x128``. The macro registers its read data at the clock
edge, and its output is undefined in a cycle after one without chip enable, so
every read is captured in a register at the next edge.

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Address
   * - replay store of each link
     - 4 x 2
     - link seq[7:0]
   * - reorder bank 0 and bank 1
     - 2 x 2
     - {source node, slot, index[1]}, bank = slot[0] xor index[0]

The replay store is written by new flits and read only during replay, never both
in one cycle. An acknowledgement that releases the flit under the replay pointer
moves the pointer to the first held flit. A reorder bank read wins over a write,
which waits in a two-entry queue that drains into whichever bank is free. The
queue takes a flit only while it holds fewer than two entries, and in each cycle
every bank that is not read takes the oldest queued write for it.

The reorder unit issues a read only if its output register and skid entries can
hold every read in flight with the host stalled from the next cycle on, because
the macro's read data is valid for one cycle only. The expected sequence E of a
source advances when packet E is committed to the output (its head pushed on the
bypass, or the packet chosen from the store), and the release acknowledgement is
owed when the host takes its tail. A packet in the window cannot reuse E's slot
before then, because its source waits for that acknowledgement.
``ack_request_seq`` always shows the current debt of its node, and the request is
withdrawn when a head takes the debt.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge and ``hclk`` on the east
edge. Seven unit clock gates sit near the root of the ``core_clk`` tree: one for
each link unit with its input buffer, one for the local port with its input
buffer, one for the switch allocator with the crossbar, and one for the reorder
unit. The receivers' input registers and the register block's core side run on
the ungated clock. Synthesis adds fine clock gates on enabled registers. Every
SRAM clock is behind its unit's gate. The replay macros are clocked about 60 ps
early, because their input paths have about 1 ns of setup slack and their 50 ps
hold would otherwise need delay cells on some 600 pins. The reorder banks are
clocked about 20 ps early as well, because their short hold paths are the write
data, which keep over 300 ps of setup slack. In run R01 the replay macros came
43 to 59 ps early and the reorder banks 10 to 13 ps early at the slow corner,
and hold repair put 59 buffers on 57 SRAM pins, nearly all on the reorder
banks.

Each reset pin enters a two-flop synchronizer of plain flip-flops in its own
domain. Every register has a synchronous reset or none, since no ASAP7 scan flop
has an asynchronous one. The register block also synchronizes ``core_rst_n``
into the ``hclk`` domain, to complete accesses while the core is in reset.

The register block reaches the core through a four-phase request and
acknowledge in each direction, each through a two-flop synchronizer, with the
data held stable from request to acknowledge. The event flags cross as levels
through two-flop synchronizers. No other signal crosses between the clocks.

Scan
----

Sixteen scan chains, fifteen on ``core_clk`` and one on ``hclk``, run from
``scan_in`` to ``scan_out``. No chain mixes the two clocks, the chains of one
domain differ in length by one flop at most, and no chain ends on a
synchronizer's first stage. ``scan_en`` drives every scan flop and the test
enable of every clock gate. The SRAM contents are not tested by this block.

The chains are first stitched after a rough global placement, by location, so
that placement sees their wires. Once the clock tree is built, and before any
hold repair, they are ordered again on the tree (scan order stage):

* Each domain's flops are cut in two along the longer side, by the place of
  their leaf clock net, with counts in proportion to the chains on each side,
  until each part is one chain. Each chain keeps to its own compact region,
  and each scan port keeps the region nearest its old chain.
* Within a chain the flops are grouped by leaf net (the clock buffer or gate
  that drives them), and the leaf nets are ordered by falling mean clock
  arrival at FF, so that no hop captures on a later leaf net than it launches.
  The flops of one leaf net share its driver, and their arrivals differ only
  by the leaf wire (2.2 ps at most, run H01), so within a leaf net they follow
  their places: each next flop is the nearest one left, starting from the one
  nearest the last flop before. Ordering by clock gate and by the buffer above
  the leaf nets first, as the first attempts did, left hops onto later leaf
  nets wherever a gate's mean arrival differed from its leaf nets' (run L01).
* Where a chain passes onto a later leaf net and the hop misses the hold
  margin after the tree, it gets one lock-up latch (``DLLx1``, open while the
  clock is low) on the launching flop's leaf net. The latch holds the data
  for half a period, whatever the skew. Functional mode never reads it. With
  the order above no hop passes onto a later leaf net, so the release needs
  no latch; the rule stays for any later change of the tree. A setting, the
  arrival window, lets leaf nets of near-equal arrival follow their places
  instead; at 3 ps it shortened the hops by a quarter but let hops capture up
  to 3 ps later than they launch, and it is left at 0 (run L01).
* A hop onto an earlier leaf net that still misses the margin, because the
  derates of branches that part above the leaf nets fall on it, is left to
  hold repair. One hold cell covers up to 30 ps at FF, and at the workload's
  data activity it draws about a tenth of a latch's power, whose clock pin
  switches every cycle (run L01).
* Every hop is also a functional net, the launching flop's QN, so its wire
  costs power under traffic, and long hops draw repair buffers onto those
  nets. The order keeps each chain in its own region and each leaf net's hops
  short; the hops of the release measure 56.9 mm after the scan order stage,
  against 39.8 mm as stitched (``make scan-hops``, runs H01 and S10).

Hop hold budget
~~~~~~~~~~~~~~~

A hop's hold slack at FF in shift mode is the scan flop's clock-to-output plus
the hop's wire, less the scan input's hold time, the 8 ps of hold uncertainty
and the skew as the check sees it: the capture clock's late arrival less the
launch clock's early one, less the common path's credit. Two hops of the scan
hop census (run H01), both ``SDFHx1`` at FF:

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Hop on one leaf net
     - Hop between clock gates
   * - clock to QN, early
     - 30.8
     - 28.3
   * - wire
     - 0.1
     - 0.1
   * - SI hold time
     - -4.7
     - -6.8
   * - hold uncertainty
     - -8.0
     - -8.0
   * - skew: late capture less early launch
     - -26.8
     - -40.9
   * - common-path credit
     - +26.8
     - +2.9
   * - slack
     - +18.2
     - -24.4

On one leaf net the common path reaches the leaf buffer, so its credit takes
back nearly all the derates and the skew vanishes. Between branches the credit
stops at the split, and the derates of both branches and their own spread in
arrival fall on the hop. At zero skew the hops of the stitched order (run H01)
keep 13.5 ps of hold or more (17.6 ps at the median): under the old margin of
16 ps, 3,177 of the 15,105 hops miss even at zero skew, which ordering cannot
mend; under 14 ps, 115 miss; under 13 ps, none. As stitched, 10,285 hops were
under 16 ps, 9,316 of them between flops behind different clock gates.
Ordering recovers the skew term, and the measured margin below the rest.

Sizes and margins
-----------------

Area
~~~~

Starting utilization counts the synthesized cells as their scan versions, plus
the macros, over the core area. At ``BUF_DEPTH`` = 4 the first full synthesis
(run S01) gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells at synthesis (45,285 cells)
     - 7,873
   * - scan swap, 15,052 flops at +0.073 um2
     - 1,099
   * - twelve macros of 16.72 x 42.00 um
     - 8,427
   * - total
     - 17,399
   * - core at 53% starting utilization
     - 32,828

The floorplan script derives the core from the netlist it reads, keeps the
aspect ratio near 1.1 (wider than tall, for the crowded south edge) and rounds
both sides to whole steps of the macro grid.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Contents
     - Pins
   * - north
     - north link
     - 331
   * - east
     - east link, AHB-Lite (87), ``hclk``, ``hresetn``
     - 420
   * - south
     - local port (260), south link, ``core_clk``, ``core_rst_n``
     - 593
   * - west
     - west link, scan (33)
     - 364

A link port is 2 x 165 + 1 = 331 pins. The south edge is the busiest, at about
0.31 um of edge for each pin over a 186 um core, against a 0.048 um track pitch
on M4 and M5.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. After the
setup uncertainty of 35 ps, each interface leaves this much of the cycle inside
the block:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside
     - What uses it
   * - link inputs
     - 590 ps
     - 551 ps
     - straight into the receiver's input register
   * - link outputs
     - 590 ps
     - 551 ps
     - from the link output register, clock to output and the port buffer
   * - ``loc_in_*``
     - 470 ps
     - 671 ps
     - the local port's input and skid registers
   * - ``loc_out_ready``
     - 470 ps
     - 671 ps
     - enables of the reorder unit's output register and skid entries
   * - ``ahb_*``
     - 1,100 ps of 2,500
     - 1,365 ps
     - the address and data phase registers

Paths between the two clocks and from the reset pins are bounded at one
``core_clk`` period (1,176 ps) without clock latency. The held data of a crossing
is stable for at least two ``hclk`` cycles before the synchronized request or
acknowledge loads it, so the bound leaves more than 1 ns of margin.

Hold margin
~~~~~~~~~~~

The block keeps at least +10 ps of hold slack at FF in both modes, on top of the
specification's 8 ps of hold uncertainty. When the chip is timed flat, hold
inside a block reads some 4 to 6 ps worse than in the block alone, because the
parent's clock tree and its common-path pessimism replace the block's own. The
10 ps cover that and leave a few picoseconds for the parent's own variation.

The flow repairs hold on its own parasitics at three stages before the ECO:
after the clock tree on the placement estimate, at global route on the routes'
estimate, and after detailed routing on the router's extraction, the last only
where hold misses. Each stage repairs to the 10 ps hand-off margin plus what its
own estimate loses on the way to sign-off, and no more. The loss was measured
endpoint by endpoint on the Release 1.0 layout (``make hold-loss``, run H01): an
endpoint's loss is its hold slack as the stage saw it less its slack on the
ECO's extraction of the finished layout, which equals sign-off's (every
endpoint within 0.0 ps there). Later stages only add hold cells, so the upper
percentiles are what a margin must cover. The figure taken is the 95th
percentile over the endpoints that the stage left within 10 ps above its
margin, rounded up to a whole picosecond; the post-route ECO closes the rest
on sign-off's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 margin (ps)
     - Loss p50 / p90 / p95 / p99 / max (ps)
     - Margin (ps)
   * - after the clock tree
     - 16
     - 0.2 / 1.6 / 2.7 / 5.5 / 13.2
     - 13
   * - global route
     - 12
     - -0.1 / 1.1 / 1.9 / 4.6 / 8.4
     - 12
   * - after detailed routing
     - 14
     - 0.4 / 1.0 / 1.2 / 2.4 / 6.8
     - 12

Over all endpoints under 40 ps the tails are longer (the 99th percentile 8.1 ps
after the tree, 10.3 ps at global route): port registers and SRAM pins, whose
clock arrivals move most as the tree and routes take shape. A margin that
covered those tails everywhere would pad every scan hop as well. They are left
to the ECO, which sees sign-off's own parasitics.

The post-route ECO then extracts the routed layout as sign-off does, lists the
endpoints with less than 90 ps of setup slack at SS, and repairs hold at FF
alone to 12 ps, keeping its cells off those endpoints. The 2 ps beyond the
10 ps cover the wires of the ECO's own cells, which it can only estimate before
routing them. The stage fails when hold at SS or FF stays under 10 ps after
extraction, or when it costs more than 3 ps of setup at SS.

The ECO extracts with the open extractor rather than the router's own, because
the router's extraction read the long clock wires to the replay macros up to
9 ps faster than sign-off does, which hid hold misses at the macros' data pins
(run E01). In Release 1.0 the margins cost about 11,500 hold cells, a sixth of
all cells, 9,192 of them on scan inputs (hold cell census, run S08). Release
1.1 orders the chains on the clock tree and takes the margins above; its
census is in run S10.

Credit loops
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Loop
     - Length
     - Depth
     - Rate
   * - input buffer slot: written, granted, popped, seen by the writer
     - 3 cycles
     - ``BUF_DEPTH`` = 4
     - one flit per cycle for each channel, one slot spare
   * - link staging: grant, crossbar register, output register with the credit
     - 3 cycles
     - 3 credits
     - one flit per cycle
   * - reorder input queue
     - 3 cycles
     - 4 credits
     - one flit per cycle, one entry for a flit that waits for the output

At ``BUF_DEPTH`` = 2 the buffer carries two flits in three cycles for each
channel, but a link stream of longer packets then falls well under one flit per
cycle, because every overrun is answered with a negative acknowledgement and
costs a go-back-N round trip. The link has no other back-pressure. With a round
trip of R cycles, from the negative acknowledgement leaving on the link output
to the replayed flit reaching the link input, a stream of L-flit packets
carries L / (R + L + 3) flits per cycle for L of 3 or more (run B01). Four-flit
packets carry 0.50 when the neighbour replays at once (R = 1) and about 0.27 at
R = 8, and three-flit packets carry 0.43 and about 0.27 at R = 1 and R = 5.
Packets of one or two flits, and every stream at ``BUF_DEPTH`` = 3, carry one
flit per cycle.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The plan estimated 40 to 60 mW of cells and 36 mW of macros (3 mW each), near
3 W/mm2 over the core. The first placed design read 54 mW in all with default
activity (run P01), and the static drop estimate at that power, with bumps
assumed at a 40 um pitch on each rail, was 1.7% on VDD and 1.6% on VSS against
the limit of 3%. The grid is therefore built up to M9 from the first floorplan.
At the workload's activity the routed block draws about 86 mW at TT. Sign-off
feeds each rail at the assumed bumps and reads the drop on each rail. The worst
point of both rails is the south-west reorder bank, whose macros stand at the
west edge, far from the nearest bumps of either rail.

Over a row of macros the core grid has no M6, so M8 alone carries current
across the row to the macros' M5 straps, while the M9 straps run across it. With
M8 straps of 0.6 um at 6 um, the drop read 2.75% on VSS under the assumed map
(run S05), 2.87% on VDD with the rails' phases swapped, and 3.87% on VSS with
the VSS bump nearest that bank left out (run G01), over the 3% limit. The M8
straps were therefore doubled to a 3 um pitch and the M9 straps widened from
1.6 um to 1.9 um. The two alternatives then read 1.44% and 2.32% (run G01).

The M8 straps stay 0.6 um wide. The grid joins M5 to M8 with one via stack, and
the stack's landing on M6 is as tall as the M8 strap is wide, while M6 may be at
most 640 nm tall (rule M6.W.2). M9 stops at 1.9 um because straps over 1 um wide
must stand 1 um from the other rail's straps on the same layer.

Floorplan
---------

The floorplan follows the data flow from the link edges inward. Each link's pins
spread over the middle of its own edge, its replay pair stands about 20 um
inside that edge, and its link unit and input buffer fill the band between the
pins and the pair. The four reorder macros stand in one row 20 um above the south
edge, behind the local port's pins on the west half, and the south replay pair
behind the south link pins on the east half. The allocator and the crossbar's
wiring take the centre, which holds no macro. The scripts in ``flow/`` find the
macros by master name and pair the two halves of each store by their shared
address and enable nets, so no instance name is written into them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run P02)
   * - core
     - 190.512 x 172.800 um, aspect ratio 1.103
   * - die
     - 194.832 x 177.120 um
   * - starting utilization
     - 53.10%
   * - macro orientation
     - left half R0, right half MY, so that each half's pins face outward
   * - halo
     - 2 um, with a soft placement blockage in any channel under 10 um
   * - pins
     - north and south on M5 and M7, east and west on M4 and M6, at least
       0.384 um apart, each link spread over its own stretch
   * - power grid
     - M1 and M2 rails, M5 straps 0.12 um at 5.4 um pitch, M6 straps 0.288 um at
       10.8 um, M8 straps 0.6 um at 3 um, M9 straps 1.9 um at 6 um, M5 straps at
       2.16 um over each macro joined to its M4 pins and up to M8
   * - taps
     - every 25 um
   * - routing layers
     - signals M1 to M7, power alone on M8 and M9

Run P01 compared this arrangement with replay pairs flush against their edges
and kept the set-back one, whose bands are 10 to 16 points less dense and run out
of tracks about five times later.

The clock tree is built from the middle of the south edge. The seven unit clock
gates sit near its root, and the SRAM clock pins are hung on their unit's gated
branch after the tree is built, with the replay macros clocked ahead of the
flops (R10). The tree builder puts its root buffer on every clock net that it
builds on, also behind each clock gate that synthesis adds, where about 15
registers hang. The root buffer is therefore a BUFx12, which draws 0.9 mW less
under the workload than a BUFx24 there (run R03).
