Interface specification
=======================

grysbok-rtr is the switching core of a node in a 2D mesh of up to 32 nodes. It
joins four link ports (north, east, south, west), each behind a PCS outside the
block, one local port to the host, and an AHB-Lite register port. Every port
moves one 128-bit flit per ``core_clk`` cycle. This document specifies what you
see at those ports and registers, fully enough to verify the block from it.
It describes Release 1.3, and gives the behaviour of Release 1.1 beside it
where the registers differ. Releases 1.1 and 1.2 also keep ``DRAINED`` low for
a stored packet that can't be released, write no cut marker for a head that
waits for its window, and count a host discard only when its flit reaches the
port's input register (design review, rows S3, H14 and H15).

Coordinates grow to the east (x) and to the north (y). A node is named by its
mesh position (x, y, 3 bits each) and by its node number (5 bits). Node numbers
index the 32 reorder contexts and the 32 stamping entries, so every node number
in a mesh must be unique.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 850 MHz (period 1.176 ns). Every link and local port signal is
       synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is synchronized inside
       by two flip-flops, so the core acts on it two cycles late.
   * - ``hclk``
     - in
     - Fabric clock for the AHB-Lite port, 400 MHz (period 2.5 ns), asynchronous
       to ``core_clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous at the pin, synchronized the same
       way in the ``hclk`` domain.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs, one for each of the 16 chains.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. They are low in the RTL and carry the chains once scan
       is inserted.

Each unit of the core runs on its own gated copy of ``core_clk``, and every
such clock stops once the block is drained (``DRAINED`` in ``STATUS``) and 64
cycles have passed with only idle words on the links, no valid flit at the
local port and no register write.

Flit format
-----------

A packet has one to four flits. Bits [127:112] of every flit are the control
field, laid out as in table 1 of "Low Power Associated Coding Design Based on
Multi-Path Routing NoC" (section 2), with a 2-bit flit index in place of the
paper's flit count.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [127:126]
     - type
     - ``01`` head, ``11`` body, ``10`` tail, ``00`` one-flit packet (head and
       tail at once)
   * - [125:124]
     - index
     - Flit index within the packet, 0 for the head
   * - [123:112]
     - seq
     - Per-source packet sequence number, the same in every flit of a packet

A head flit (type ``01`` or ``00``) carries the route and ordering fields below
its control field. Body and tail flits carry payload in bits [111:0].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [111:109]
     - dest_x
     - Destination mesh x
   * - [108:106]
     - dest_y
     - Destination mesh y
   * - [105:101]
     - dest_node
     - Destination node number
   * - [100:98]
     - src_x
     - Source mesh x, written by the source's local port
   * - [97:95]
     - src_y
     - Source mesh y, written by the source's local port
   * - [94:90]
     - src_node
     - Source node number, written by the source's local port
   * - [89]
     - class
     - 0 data packet, 1 release acknowledgement packet
   * - [88]
     - ack_valid
     - A release acknowledgement is carried in ack_seq
   * - [87:76]
     - ack_seq
     - Sequence number of the last packet that this head's source released from
       this head's destination (cumulative)
   * - [75:0]
     - payload
     - Host data

A tail flit with index 0 is a cut marker. It carries the packet's sequence and
zero in bits [111:0], whether a link receiver or the local port writes it. It is
never sent by a host. A link receiver writes it to close a packet that a link
restart cut short (see `Link restart`_), and the host that receives it must
discard the packet that it closes.

Link ports
----------

Each of the four links has an input word, an output word and a ``link_X_up``
input, where ``X`` is ``n``, ``e``, ``s`` or ``w``. A link port has 331 pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``link_X_in_valid``, ``link_X_out_valid``
     - 1
     - The word carries a flit
   * - ``link_X_in_seq``, ``link_X_out_seq``
     - 9
     - Link sequence number of the flit
   * - ``link_X_in_flit``, ``link_X_out_flit``
     - 128
     - The flit, all zero in a word without a flit
   * - ``link_X_in_ack_valid``, ``link_X_out_ack_valid``
     - 1
     - The word carries an acknowledgement for the opposite direction
   * - ``link_X_in_nack``, ``link_X_out_nack``
     - 1
     - The acknowledgement is a negative one
   * - ``link_X_in_ack_seq``, ``link_X_out_ack_seq``
     - 9
     - Last sequence accepted (ack), or the one expected next (nack)
   * - ``link_X_in_crc``, ``link_X_out_crc``
     - 16
     - CRC of the word
   * - ``link_X_up``
     - 1
     - The PCS has trained the link, synchronous to ``core_clk``

Outputs are driven from registers. An idle word has every field at zero,
including the CRC, and the receiver never checks it.

Word kinds
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - valid
     - ack_valid
     - nack
     - Kind
   * - 0
     - 0
     - 0
     - Idle. The receiver ignores it.
   * - 1
     - x
     - 0
     - Flit, with an acknowledgement if ack_valid is set
   * - 0
     - 1
     - 0
     - Acknowledgement only
   * - x
     - 0
     - 1
     - Negative acknowledgement, with a flit if valid is set
   * - 0
     - 1
     - 1
     - Restart word. ack_seq[0] is 0 for a restart request and 1 for an answer,
       and ack_seq[8:1] is zero.
   * - 1
     - 1
     - 1
     - Malformed. It is dropped, counted and handled as a word with a bad CRC.

CRC
~~~

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
and no final XOR. It covers 149 bits taken most significant first in this order:
valid, seq[8:0], flit[127:0], ack_valid, nack, ack_seq[8:0]. A receiver checks
every word whose valid, ack_valid or nack is set, and drops a word with a bad CRC
whole, acknowledgement fields included.

Transmitter
~~~~~~~~~~~

The transmitter stamps each new flit with the next 9-bit link sequence number,
starting at 0 after a restart and wrapping from 511 to 0. It keeps every flit in
its replay store until a cumulative acknowledgement covers it, and it takes no
new flit while 256 are unacknowledged.

An acknowledgement with ack_seq A releases every held flit up to and including
A. A negative acknowledgement with ack_seq N releases every flit before N, and
the transmitter then sends again every held flit from N onwards, in order, with
the same sequence numbers and a fresh CRC, before any new flit. A replayed flit
is still sent when the acknowledgement that releases it arrives in one of the two
cycles before the flit leaves. An acknowledgement or negative acknowledgement
whose sequence lies outside the held range (and, for a negative one, is not the
next new sequence) is ignored.

If flits are held and no acknowledgement that releases a flit has arrived for
``TIMEOUT`` cycles, the transmitter sends every held flit again from the oldest,
counts a replay and raises the ``TIMEOUT`` event. The timer stands still during a
replay and while the link is paused. It starts again from zero after every
replay, after every acknowledgement that releases a flit and after every
negative acknowledgement that the transmitter acts on. A negative
acknowledgement that makes the transmitter send something again also counts a
replay. New flits wait in the cycle in which a negative acknowledgement is being
checked, so none goes out between the negative acknowledgement and the replay.

A link output sends one packet from head to tail before it starts the next. The
transmitter needs no ready signal from the PCS, because the PCS takes a word in
every cycle.

Receiver
~~~~~~~~

The receiver keeps the expected sequence number, starting at 0 after a restart.
It accepts a flit only when all of these hold: the CRC is good, the sequence is
the expected one, and the virtual channel that the flit goes to has room. It then
increments the expected sequence and owes an acknowledgement.

When a flit fails one of those tests, the receiver sends one negative
acknowledgement carrying the expected sequence, counts it, and drops every flit
until it accepts a flit with the expected sequence. A flit that fails while a
negative acknowledgement is already outstanding is dropped silently, unless its
sequence is lower than or equal to that of the flit received before it. That marks a new
replay pass, and the receiver sends the negative acknowledgement again, because
the first one may have been lost while the pass holds only flits that it already
has. A bad CRC counts as a failed flit only in the running state.

A packet is open on a link from the acceptance of its head (type ``01``) until
the acceptance of its tail, or until a restart closes it with a cut marker. A
body or tail flit that arrives while no packet is open is an orphan flit. The
receiver tests it like any other flit and accepts it when it passes, so the
expected sequence advances and the flit is acknowledged. It is then written to
no virtual channel and counted in no register. The room test uses the channel
of the last head of type ``01`` accepted on the link (channel 0 after a core
reset). A single flit (type ``00``) sets no last head. If that channel is
full, the orphan flit is negatively acknowledged, counted in ``NACKS`` and
raises ``LINK_ERROR`` like any flit without room, and it is dropped once a
replay finds room. Release 1.1 behaves the same.

The acknowledgement fields of a good word are acted on in the same cycle as its
flit, whether or not the flit is accepted.

An owed acknowledgement is sent in the next outgoing word, flit or not, with
ack_valid set and ack_seq equal to the last accepted sequence. ack_valid is set
only when the acknowledgement has changed since the last one sent, so an idle
link sends only idle words. A pending negative acknowledgement is sent before an
owed acknowledgement. The owed acknowledgement is still sent after it, although
it repeats the sequence below the negative one.

Virtual channels
~~~~~~~~~~~~~~~~

Every input port has two virtual channels of ``BUF_DEPTH`` flits. The receiver,
not the sender, picks the channel: each head goes to a channel with room,
preferring an empty one and then channel 0, and the rest of its packet follows it.
The link word therefore carries no channel number.

Link pause
~~~~~~~~~~

While ``link_X_up`` is low the link unit sends idle words, ignores every
incoming word and keeps its sequence numbers, its replay store and its expected
sequence. When ``link_X_up`` rises again a running unit's
transmitter sends every held flit again from the oldest, and its receiver sends
its current acknowledgement once.
No flit is lost by a retrain.

Note that a negative acknowledgement that is due to leave in the cycle in
which ``link_X_up`` falls is dropped. The receiver takes it as sent while the
transmitter already sends an idle word, and it is counted in ``NACKS`` and
raises ``LINK_ERROR``. Releases 1.1 and 1.2 both behave this way. No flit is lost,
because the peer sends every held flit again when the link returns and the
receiver keeps its expected sequence.

Link restart
~~~~~~~~~~~~

A restart starts both directions of a link at sequence 0 with empty replay
stores. It takes place only after a core reset of either node:

1. A link unit leaves core reset in the restart state. It sends restart requests
   and ignores every other word. It acts on restart words only once the
   register block has delivered a configuration with ``CONFIG_VALID`` set, and
   ``TIMEOUT`` cycles after that. The wait drops answers that the peer sent
   before it could see this node's reset, so ``TIMEOUT`` must exceed the link
   round trip.
2. On a restart request or answer, a configured unit in the restart state moves
   to the answer state and sends restart answers (or idle words while the link
   is paused), and nothing else.
3. In the answer state, a restart answer or a good word with a flit, an
   acknowledgement or a negative acknowledgement moves the unit to the running
   state. That word, if it is not a restart word, is then handled as in the
   running state. A restart request in the answer state is ignored.
4. A running unit that receives a restart request discards its replay store and
   starts again at sequence 0 in both directions, in the answer state.
5. A running unit that receives a restart answer sends its current
   acknowledgement once for each answer. The answer that moves a unit from the
   answer state to running does not count here (ack_seq 511 if it has accepted nothing since the
   restart). This moves a peer out of the answer state when its own answers were
   lost, and it starts no exchange, because acknowledgements are never
   answered.

When a restart cuts a packet, both ends close it:

- A receiver that has taken the head of a packet but not its tail writes a cut
  marker (a tail flit with index 0, the packet's sequence and zero payload) into
  that packet's virtual channel, so that every router and host downstream sees
  the packet end. If that channel is full, the receiver leaves the restart
  request unanswered until the channel has room, and the peer repeats it. The
  marker and the restart then take effect in the same cycle, so no marker is
  ever owed.
- A transmitter that has sent the head of a packet but not its tail discards the
  rest of that packet as it arrives from the crossbar, up to its tail.

Local port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``loc_in_valid``
     - in
     - The host offers ``loc_in_flit``
   * - ``loc_in_ready``
     - out
     - The block takes the flit at this edge if valid is also high. Driven from a
       register.
   * - ``loc_in_flit[127:0]``
     - in
     - Flit from the host. Once the host raises ``loc_in_valid`` it must hold
       the flit and the valid until the block takes it.
   * - ``loc_out_valid``
     - out
     - ``loc_out_flit`` holds a flit for the host. Driven from a register.
   * - ``loc_out_ready``
     - in
     - The host takes the flit at this edge if valid is also high
   * - ``loc_out_flit[127:0]``
     - out
     - Flit to the host. It stays stable while valid is high and ready is low.

Injection
~~~~~~~~~

The host gives each flit its type and payload, and each head its dest_x, dest_y
and dest_node. The local port writes every other control and head field:

- index: 0 for the head, then 1, 2 and 3.
- seq: the next sequence number of the stamping entry for dest_node, the same for
  every flit of the packet. The entry then advances by one (modulo 4096).
- src_x, src_y and src_node: this node's position and number.
- class: 0.
- ack_valid and ack_seq: the release acknowledgement that this node owes to
  dest_node, if any. Sending it clears the debt.

A head to destination D is taken only while fewer than four packets to D are
unreleased, that is, stamped but not covered by a release acknowledgement from D.
Until then ``loc_in_ready`` stays low and the head waits at the port.

The window check costs input cycles. Heads taken but not yet stamped count as
unreleased here. ``loc_in_ready`` is low for one cycle after each head that
leaves its destination with four packets unreleased. While any destination has
four packets unreleased, the input takes at most one flit every two cycles.

The local port discards the following, counts each packet in ``HOST_ERRORS`` and
keeps ``loc_in_ready`` running:

- a body or tail flit with no open packet (for example the rest of a packet that a
  core reset cut),
- a packet whose dest_node is this node's own number, or whose dest_x and
  dest_y are this node's own position (the block has no path from the local
  input to the local output),
- flits after the fourth of a packet. The fourth flit is sent as a tail, and the
  flits that follow up to the host's tail are discarded.

A head that arrives while the host's previous packet has no tail closes that
packet with a cut marker, and counts an error, before it is stamped. The marker
is written once, as soon as the head is offered, also while the head waits at
the port for its window. A packet whose fourth flit is not a tail counts one
error when that flit is taken, whatever follows it. A head that follows needs no
marker, because the fourth flit already closed the packet.

Every discard is counted in ``HOST_ERRORS`` and raises ``HOST_ERROR`` in the
cycle after the flit that decides it is taken at ``loc_in``, however long the
flit then waits in the port. A cut is counted in the cycle after its head is
first offered. A head that closes a packet and is itself discarded counts two in
that cycle.

Ejection
~~~~~~~~

Flits leave at ``loc_out`` packet by packet, in the order in which each source
stamped them. Acknowledgement packets are consumed here and never reach the
host. Flits are delivered exactly as they arrived, with every header field. A
head's ack_valid and ack_seq are also acted on by this node (see
`End-to-end ordering`_).

End-to-end ordering
-------------------

Each source stamps its packets to each destination with consecutive 12-bit
sequence numbers. The destination's reorder unit keeps, for each of the 32
source nodes, the next sequence E that it will release, and a window of four
slots for the packets E to E+3. For a data packet with sequence q from source S,
let d = (q - E) modulo 4096:

- d = 0: the packet is in order. It goes to ``loc_out`` as soon as the output is
  free, bypassing the store.
- d = 1, 2 or 3: the packet is stored in slot q modulo 4.
- otherwise, or if the slot is already taken, the packet is dropped and counted
  in ``DROPS``, and the ``DROP`` event is raised. This follows only a fault or a
  node reset.

The release acknowledgement in the head of a dropped packet is still acted on.

When the tail of packet E leaves at ``loc_out``, E advances by one and the
destination owes S a release acknowledgement for sequence E-1. A stored packet
becomes eligible for release once all of its flits are in the store and its
sequence is E. A packet closed by a cut marker is released like any other, marker
included.

The local output belongs to one packet from head to tail. When a stored packet is
eligible and the output is free, it goes before an in-order packet that waits in
the input queue. Among several eligible sources the order is round robin.

Release acknowledgements are cumulative. The destination sends its debt to S in
the ack fields of the next head flit that it sends to S. It sends a one-flit
acknowledgement packet (class 1, type ``00``, seq 0, ack_valid set) only when
two releases are owed to S, or 64 cycles after the oldest owed release. These
rules raise the request, and the packet leaves at the next packet boundary of
the local input, so a host packet in progress can hold it longer. An
acknowledgement packet is not sequenced and takes no window slot.

An acknowledgement packet takes one cycle of the local input at the node that
sends it and one cycle of the local output at the node that receives it. The
local port therefore carries one flit per cycle in each direction only while
the releases ride in heads, that is, while the host sends to the nodes that
send to it. Where the host's destinations are other nodes, one acknowledgement
packet follows every two data packets. A stream of L-flit packets then carries
at most 2L/(2L+1) flits per cycle on the local input and output: 0.800, 0.857
and 0.889 for two, three and four flits (run S21). That figure holds only
while no destination of the host has four packets unreleased (see
`Injection`_) and no link input is overrun. Each overrun costs a go-back-N
round trip on its link, and the link has no other back-pressure.

A release acknowledgement with sequence r from D is taken by the stamping entry
for D if r lies between the oldest unreleased sequence and the last stamped one,
and is ignored otherwise. It releases every packet up to r.

Register port
-------------

The register port is an AHB-Lite slave on ``hclk``. It takes 32-bit accesses
only, at word-aligned addresses.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address
   * - ``ahb_htrans[1:0]``
     - in
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - in
     - Write when high
   * - ``ahb_hsize[2:0]``
     - in
     - Must be 3'b010 (word)
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - This slave ends its data phase
   * - ``ahb_hresp``
     - out
     - ERROR response when high
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data
   * - ``ahb_irq``
     - out
     - Interrupt, high while an enabled event is pending

A transfer to an address that the map does not list, with a size other than a
word, or to an address that is not word-aligned gets the two-cycle ERROR
response and changes nothing. A write to a read-only register is ignored with an
OKAY response. Reserved bits read as zero.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4752_0102
     - Block identifier and version. Release 1.1 reads 0x4752_0100.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``CONFIG_VALID``, [1] ``INJECT_STOP``
   * - 0x008
     - ``NODE``
     - RW
     - 0
     - [2:0] ``X``, [6:4] ``Y``, [12:8] ``NUMBER``
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 0x200
     - [11:0] replay timeout in ``core_clk`` cycles. Values under 16 act as 16.
   * - 0x010
     - ``COMMAND``
     - WO
     - 0
     - [4:0] ``NODE``, [8] ``CLEAR_NODE``, [9] ``CLEAR_ALL``, [10]
       ``CLEAR_COUNTERS``, [11] ``CLEAR_EVENTS``. Reads as zero.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] one enable for each event. Release 1.1 has [3:0].
   * - 0x018
     - ``EVENTS``
     - RO
     - 0
     - [0] ``LINK_ERROR``, [1] ``DROP``, [2] ``TIMEOUT``, [3] ``LINK_DOWN``,
       [4] ``HOST_ERROR``. Release 1.1 has [3:0].
   * - 0x020
     - ``STATUS``
     - RO, snapshot
     - 0x1
     - [0] ``CORE_IN_RESET``, [1] ``DRAINED``, [7:4] ``LINK_UP`` (bit 4 + L for link L),
       [11:8] ``LINK_RUNNING`` (bit 8 + L), [16] ``CONFIG_VALID`` as the core holds it, [17]
       ``INJECT_STOP`` as the core holds it
   * - 0x040 + 0x10 * L
     - ``CRC_ERRORS``
     - RO, snapshot
     - 0
     - [15:0] words dropped for a bad CRC or a malformed kind on link L (0 north,
       1 east, 2 south, 3 west), in every link state while ``link_X_up`` is
       high
   * - 0x044 + 0x10 * L
     - ``NACKS``
     - RO, snapshot
     - 0
     - [15:0] negative acknowledgements sent on link L, and one dropped by a
       pause (see `Link pause`_)
   * - 0x048 + 0x10 * L
     - ``REPLAYS``
     - RO, snapshot
     - 0
     - [15:0] replays started on link L, by negative acknowledgement or timeout
   * - 0x080
     - ``DROPS``
     - RO, snapshot
     - 0
     - [15:0] packets dropped by the reorder unit
   * - 0x084
     - ``CUT_PACKETS``
     - RO, snapshot
     - 0
     - [15:0] cut markers released to the host
   * - 0x088
     - ``HOST_ERRORS``
     - RO, snapshot
     - 0
     - [15:0] packets discarded at the local input

Counters saturate at 0xFFFF and are cleared by ``CLEAR_COUNTERS`` and by a core
reset. Events are sticky until ``CLEAR_EVENTS`` or a core reset. ``LINK_ERROR`` is raised by a CRC error or a
negative acknowledgement sent, ``LINK_DOWN`` by a fall of any ``link_X_up``
while ``CONFIG_VALID`` is set, and ``HOST_ERROR`` by every discard that
``HOST_ERRORS`` counts (see `Injection`_). ``ahb_irq`` is the OR of the events
that ``IRQ_ENABLE`` enables. For a clear that meets an event in the same
cycle, see `Order of simultaneous requests`_.

Configuration and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``NODE`` and ``TIMEOUT`` live in the register block and are copied to
the core through a four-phase request and acknowledge. A write to any of them or
to ``COMMAND`` completes on the bus at once, unless the previous write has not
yet been acknowledged by the core, in which case ``ahb_hreadyout`` stays low
until it has. The core acknowledges a write only after it has applied it,
command included. Reads of ``CTRL``, ``NODE``, ``TIMEOUT`` and ``IRQ_ENABLE``
return the register block's copy at once.

Change ``NODE`` only while ``CONFIG_VALID`` is clear, and clear ``CONFIG_VALID``
only while ``INJECT_STOP`` is set and ``DRAINED`` reads 1. Any other change of
``NODE`` or clear of ``CONFIG_VALID`` has no specified outcome.

``CLEAR_NODE`` resets the stamping entry and the reorder context for node
``NODE``: the next sequence to stamp and the next to release become 0, stored
packets from that node are discarded, and no acknowledgement is owed to it.
``CLEAR_ALL`` does the same for all 32 nodes. ``CLEAR_NODE`` serves the recovery
after a neighbour's reset when no packet from or to the reset node is in flight.
Otherwise use the full recovery:

1. Set ``INJECT_STOP`` in every node. Each local port stops taking host heads at
   the next packet boundary and keeps sending acknowledgement packets. While
   the stop holds, ``loc_in_ready`` stays low at every packet boundary, so a flit
   with no open packet waits too.
2. Wait until ``DRAINED`` reads 1 in every node. A node is drained when it holds
   no flit in any buffer, queue or output register, no link holds an
   unacknowledged flit, no release acknowledgement is owed, and its reorder
   store holds no packet that it can release. A stored packet that waits for an
   earlier packet of its source, which a reset may have lost, does not keep
   ``DRAINED`` low, and step 3 discards it.
3. Write ``CLEAR_ALL`` in every node, then clear ``INJECT_STOP``.

Status reads
~~~~~~~~~~~~

A read of ``STATUS`` or of a counter takes a snapshot of every status field and
counter in the core domain, with ``ahb_hreadyout`` low until the snapshot has
arrived. The read then returns the snapshot. While the core is in reset, such a
read completes at once and returns the last snapshot with ``CORE_IN_RESET`` set.
``EVENTS`` reads synchronized copies of the core's event flags at once.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and 4 ``hclk``
cycles, so that both domains see it.

While ``core_rst_n`` is asserted (and two cycles after it rises), link outputs
send idle words, incoming link words are ignored, ``loc_in_ready`` and
``loc_out_valid`` are low, and every flit inside the core is lost. The register
block completes every access without waiting for the core. Writes update the
register block alone, and status reads return the last snapshot with
``CORE_IN_RESET`` set.

When the core leaves reset, the register block sends it the whole configuration.
Until a configuration with ``CONFIG_VALID`` set has arrived, ``loc_in_ready``
stays low and every link unit stays in the restart state, sending restart
requests. After it, the links restart with their neighbours (see `Link
restart`_), the stamping entries and reorder contexts start at 0, and host
traffic is taken. ``loc_in_ready`` rises without waiting for a flit to be
offered, within 64 ``core_clk`` cycles of the end of the write that sets
``CONFIG_VALID``. After a core reset alone, with ``CONFIG_VALID`` set in the
register block, it rises within 64 ``core_clk`` cycles of the rise of
``core_rst_n``, with both clocks at their rated frequencies.

A core reset clears every event, ``HOST_ERROR`` included. If the reset cuts a
host packet and the host goes on to offer the rest of it, the local port takes
those flits once the configuration has returned and ``INJECT_STOP`` is clear.
It discards them as flits with no open packet and counts one error in
``HOST_ERRORS``, so ``HOST_ERROR`` (and ``ahb_irq``, if enabled) rises again
shortly after such a reset.

Neighbours of a node whose core was reset must have their entries for it
cleared, by ``CLEAR_NODE`` or by the full recovery, before they send to it
again. The reset node starts every reorder context again at E = 0 and judges
every packet that reaches it against that new window. A packet whose sequence
lies in the window (0 to 3 at first) is taken as new, even if its source stamped
it before the reset or before the clear. Any other packet is dropped and counted
in ``DROPS``. An old packet can therefore reach the host in place of the new
packet with the same sequence, which is then dropped.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While ``hresetn`` is asserted the core keeps running with the configuration it
holds, and ``ahb_hreadyout`` is high. After it, the register block takes the
core's copy of ``CTRL``, ``NODE`` and ``TIMEOUT``, with ``ahb_hreadyout`` low for
that transfer, or keeps its reset values if the core is itself in reset.
``IRQ_ENABLE`` returns to 0, so ``ahb_irq`` stays low until you enable an event
again. The events are held in the core and are kept, and ``EVENTS`` shows them
from the first access after the reset.

Order of simultaneous requests
------------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two inputs for one output in one cycle
     - Round robin among the inputs, at packet boundaries. The output then
       belongs to the winner's packet until its tail.
   * - Two permitted outputs for one head
     - The one with the lower load (waiting requests plus staging occupancy),
       east or west first on a tie. The choice is made in each cycle in which
       the head competes, among the permitted outputs that no other packet owns
       and that have a free staging entry.
   * - Both virtual channels of one input
     - Round robin between the channels that can move
   * - A read and a write of one reorder bank
     - The read goes first. The write waits in a two-entry queue. Order is not
       visible at the ports.
   * - A stored release and an in-order packet for the local output
     - The stored release goes first, at a packet boundary
   * - A release acknowledgement owed and a head to that source
     - The acknowledgement rides in the head
   * - A negative acknowledgement and an acknowledgement on one link
     - The negative acknowledgement is sent first
   * - An acknowledgement that releases a flit, against the end of the replay
       timer in the same cycle
     - The acknowledgement wins and no replay starts. A replay that started
       earlier sends only the flits still held, which may be none, apart from a
       flit already on its way out (see `Transmitter`_). It still counts in
       ``REPLAYS`` and raises ``TIMEOUT``.
   * - Acknowledgement fields and a flit in one incoming word
     - Both are handled in the same cycle
   * - An AHB write while a snapshot is in progress
     - The write waits for the snapshot, and the reverse
   * - Two writes back to back
     - The second waits for the first one's acknowledgement, and both take effect
       in order
   * - ``CLEAR_COUNTERS`` against an event that a counter counts, in the same
       cycle
     - The counter is cleared and counts that event, so it reads 1 (2 for a
       head that closes a host packet and is itself discarded). In Release 1.1
       ``DROPS`` and ``CUT_PACKETS`` read 1, and ``CRC_ERRORS``, ``NACKS``,
       ``REPLAYS`` and ``HOST_ERRORS`` read 0.
   * - ``CLEAR_EVENTS`` against a new event in the same cycle
     - The event stays set.
   * - ``CLEAR_NODE`` against a packet from that node in flight
     - The order is free. A packet that arrives before the clear is handled with
       the old context, one after it with the new.
   * - Core reset against traffic
     - Every flit inside the core is lost. Flits held in a neighbour's replay
       store for this node are discarded by the restart.
