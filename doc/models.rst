Protocol models
===============

The link retry protocol and the reorder unit are model-checked with rumur.
``make model`` builds each model, compiles its verifier with ``cc -O2 -mcx16``,
runs it on four threads and fails on any error, on a run that does not complete,
or after 300 s. ``make model-mutants`` puts one known fault into a copy of a model
and fails unless the model reports it. Logs are written to ``build/model``. The
models run outside CI. The figures below are from the run of ``make model`` on
the commit that added the models.

Link model
----------

``model/link.m`` holds two link units and the wire between them. Unit 0 sends
flits, and unit 1 sends acknowledgements and restart words only. Each wire keeps
its words in order and can corrupt any of them. A corrupted word reaches the
receiver as a CRC error, and its valid bit may read either way. Sequence numbers
have 2 bits and the window is two flits, in place of 9 bits and 256. The receiver
has two virtual channels of one flit, and both feed one switch output that a
packet holds from head to tail, so full channels are common. Every packet is a
head and a tail. A replay timeout, a rise of ``link_X_up``, a core reset and the
arrival of the configuration can each happen at any time. A period with
``link_X_up`` low is represented by the words that it loses.

The model runs in two configurations, because resets make every state drain and
would hide a retry deadlock.

.. list-table::
   :header-rows: 1

   * - Run
     - Words on the data wire
     - Core resets
     - States
     - Rules fired
     - Time
   * - ``link_restart``
     - 1
     - yes
     - 1,906,470
     - 17,782,688
     - 79 s
   * - ``link_retry``
     - 2
     - no
     - 3,134,393
     - 27,687,352
     - 162 s

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - every accepted flit is delivered exactly once and in order between
       restarts
     - Each flit carries its age in stamps. The receiver checks that it accepts
       the next one, and that its first flit after a restart is the first of a
       transmitter epoch.
   * - both ends agree on the sequence
     - While both units run, the receiver's expected sequence lies in the
       transmitter's held range.
   * - packets stay whole
     - The switch output sees a head, then a tail or a cut marker, in each
       channel.
   * - no channel overflows, the replay store holds at most the window
     - assertions on every write, and the range of the held count
   * - no deadlock
     - deadlock detection (no state change is possible)
   * - the link drains and the restart completes
     - From every state, both units can reach the running state with nothing
       held, the wire empty and both channels empty.

The model leaves out flits in both directions at once, packets of one, three or
four flits, ``BUF_DEPTH`` above one, the staging FIFO and its credits, the CRC
itself, counters, events and malformed words. It has one input link for each
unit, so the deadlock of interleaved packets is excluded at the transmitter and
is not shown. The replay timeout and the restart wait are not timed: a timeout
can fire whenever flits are held, and the restart wait ends at any time after the
words that the peer sent before it could see the reset have arrived.

A cut marker that finds its channel full is owed in the model and written as soon
as the channel has room, one for each channel. The RTL instead leaves the
restart request unanswered until the channel has room, so it never owes a marker.
The model does not check that variant.

The model settled these rules, which the interface specification now states:
a unit in the answer state ignores a restart request and counts a negative
acknowledgement as an acknowledgement; a word with a bad CRC whose valid bit is
set counts as a failed flit; a unit in the restart state acts on restart words
only ``TIMEOUT`` cycles after its configuration arrived; an acknowledgement that
releases the flit under the replay pointer moves the pointer to the first held
flit; an outstanding negative acknowledgement ends when a flit is accepted; and
after a rise of ``link_X_up`` only a running unit replays.

Reorder model
-------------

``model/reorder.m`` is the reorder unit of one node, cycle by cycle, with two
sources, the end-to-end window of four packets, the input queue with its credits,
the in-order bypass, two single-port banks with the two-entry write queue, the
one-cycle release decision, the output and read capture registers with host
stalls, release acknowledgement coalescing and the acknowledgement packet
request, and the stamping window of each source. The network lets a packet
overtake at most one older packet of its source, and it can send an
acknowledgement packet between any two packets.

The model is cut down as follows. Two contexts stand for the 32. Sequence
numbers have 3 bits in place of 12. Source 0 sends packets of two flits, and
source 1 packets of one flit, in place of one to four. Source 1 stamps at most
two packets ahead. The input queue has two entries in place of four, and the
acknowledgement timer runs one cycle in place of 64. The grant register is left
out of the credit loop. A release acknowledgement reaches its source at once.
Only heads to source 0 carry a debt, so the debt to source 1 always leaves in an
acknowledgement packet. ``CLEAR_NODE``, drops after a reset and the contents of
incoming acknowledgement packets are not modelled. The model advances E when the
tail of packet E enters the output register. The RTL advances it earlier, when
the packet is committed to the output, which is the same at the ports for
traffic that keeps to the window, and the model does not check it.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - ``reorder``
     - 2,260,776
     - 34,210,920
     - 98 s

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - packets reach the host exactly once and in order for each source
     - A scoreboard at ``loc_out``: every packet starts with a head and carries
       the next sequence of its source, packets do not interleave, and no
       acknowledgement packet reaches the host.
   * - every release is acknowledged
     - When nothing is left in the node, no stamping entry holds an unreleased
       packet.
   * - no queue overflows
     - assertions on the input queue and the write queue, and credits plus the
       returned credit plus the queue always equal the depth
   * - a stored flit is never read before it is written, read data is never
       lost, no packet is dropped
     - assertions
   * - no deadlock
     - deadlock detection

Two checks never fired, even on faults put in on purpose: read before write and
write queue overflow. With one- and two-flit packets and ownership held to the
tail, no bank is read two cycles in a row, so the hazard cannot occur at this
size. The testbench covers both with four-flit packets.

Counterexamples
---------------

Each counterexample is written as a case in ``tests/cases`` and is covered by a
testbench run.

.. list-table::
   :header-rows: 1

   * - Case
     - What the model showed
   * - ``link_request_in_answer_state``
     - A request that arrives in the answer state had no defined outcome.
   * - ``link_nack_in_answer_state``
     - A corrupted answer is nacked by the running peer, and that nack reached
       a unit still in the answer state.
   * - ``link_cut_marker_full_channel``
     - A cut marker found its channel full.
   * - ``link_two_cut_markers``
     - A second restart cut a packet in the other channel while the first marker
       was still owed.
   * - ``link_stale_restart_answer``
     - An answer still on the wire when its receiver was reset and configured
       made it run without the peer restarting, so the ends disagreed on the
       sequence.
   * - ``reorder_ack_request_stale``
     - A registered acknowledgement packet request carried an old sequence when
       a second release came before it was taken.
   * - ``reorder_release_host_stall``
     - A stored release read the macro while the host stalled, and the read data
       had nowhere to go.
