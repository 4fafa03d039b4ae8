Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and who were given only the statement of work and the plan. They worked concrete
cases through it and reported the faults that they could show. A second reading
of the plan and the statement of work added the cases S1 to S5. Every fault
below is fixed in the specification, and the last column names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A receiver that captured only words with a flit lost acknowledgements sent
       in flitless words. On a one-way stream the sender stopped at 256
       unacknowledged flits and replayed on every timeout.
     - serious
     - The receiver captures every word with valid, ack_valid or nack set. These
       three bits are free-running. ack_valid is set only when the
       acknowledgement changes, and a flitless word has a zero flit field.
     - bench run ``retry`` (1,000 flits one way, acknowledged only in flitless
       words, no timeout replay, ``DRAINED`` after), run ``idle``, link model
   * - R2
     - Two packets interleaved on one go-back-N link deadlocked: a nack for one
       packet's full channel dropped the other packet's tail on every replay,
       while that packet held the output that the first one waited for.
     - serious
     - A link output sends one packet from head to tail. The receiver picks the
       channel at each head.
     - bench check that no link output interleaves packets, and the ``retry``
       run's two packets queued for a paused output. The link model keeps one
       packet at a time at the transmitter and finds no deadlock with two
       channels and output ownership, but it does not show the interleaving
       deadlock itself.
   * - R3
     - Unit clock gates closed at reset and after a unit emptied, so a reset, a
       late credit return or an acknowledgement timer was never clocked.
     - serious
     - Each unit requests its clock during reset and one cycle after, while it
       holds a flit, a credit or free-slot update, an owed or unacknowledged
       item or a running timer, and on every input event.
     - four-state simulation from an unknown state, bench runs ``core_reset`` and
       ``credits``, credit assertions in the RTL
   * - R4
     - The 128-bit replay store had no room for a virtual-channel number.
     - serious
     - The receiver picks the channel, so the link word carries none (165 bits,
       331 pins for each link).
     - bench run ``retry`` with one channel forced full
   * - R5
     - In-order streams through two single-port banks lost slots at every bank
       collision, and a read could overtake the write of the same slot.
     - serious
     - Only out-of-order flits enter the store. In-order flits wait in the
       credit-controlled input queue. Queued writes drain into either free bank,
       and a stored flit is eligible only once written.
     - bench run ``reorder`` (bank conflicts, host stalls, mixed ejection),
       reorder model
   * - R6
     - Standalone acknowledgement packets took up to a fifth of the host's
       injection bandwidth, and the throughput figure did not show it.
     - serious
     - A standalone acknowledgement is sent only when two releases are owed or 64
       cycles after the oldest. The throughput figure is the lowest of the ten
       data-flit rates, host rates included.
     - bench run ``workload`` (host rate and acknowledgement packet count)
   * - R7
     - The register crossing lost one of two back-to-back writes, read a fabric
       reset as a write, and hung the bus when ``hresetn`` rose before
       ``core_rst_n``.
     - serious
     - Four-phase request and acknowledge in both directions, reset low and
       masked by both resets. Accesses during a core reset complete at once.
     - bench runs ``regs`` (100 phase offsets) and ``fabric_reset``
   * - R8
     - A core reset of one node left its neighbours replaying stale flits and its
       sources outside its new window.
     - serious
     - Restart handshake on each link. Software clears the neighbours' entries
       for the reset node. Packets outside the window are dropped and counted.
     - bench run ``core_reset``, link model
   * - R9
     - Replay pairs 15 um from the side edges left a band too shallow for a link
       unit (80% local density).
     - serious
     - Pairs set back about 20 um, each unit spread over its half-edge at no
       more than 60%. Both arrangements are tried at global placement.
     - floorplan run record (density and overflow for each band), floorplan
       check in CI
   * - R10
     - Balanced SRAM clocks needed hold buffers on hundreds of macro inputs.
     - minor
     - Replay macro clocks about 60 ps early. Only short reorder address paths
       are padded.
     - fast-corner hold report at the macro pins after clock tree synthesis
       (run R01: 59 hold buffers on 57 SRAM pins)
   * - S1
     - A retrain of a link between two healthy nodes restarted both ends at
       sequence 0 and lost every unacknowledged flit for good.
     - serious
     - A fall of ``link_X_up`` only pauses the link. Sequences and replay stores
       are kept, and the held flits are sent again when the link returns.
     - bench run ``link_events`` (retrain with 40 unacknowledged flits)
   * - S2
     - A packet cut by a neighbour's reset held router outputs forever, and body
       flits after a restart arrived with no head.
     - serious
     - A receiver closes an open packet with a cut marker. A transmitter discards
       the rest of a cut packet, and the local port discards flits with no open
       packet.
     - bench run ``core_reset`` (cut packets in both directions)
   * - S3
     - Clearing only the reset node's entries left flows through it hung and could
       accept an old packet into a new window.
     - serious
     - A full recovery with ``INJECT_STOP``, ``DRAINED`` and ``CLEAR_ALL`` in
       every node.
     - bench run ``core_reset`` (recovery with stop, drain and clear)
   * - S4
     - After a core reset, ports took flits before the node's position had
       arrived, so heads were routed from the reset position.
     - serious
     - ``loc_in_ready`` stays low and the links stay in the restart state until a
       configuration with ``CONFIG_VALID`` has arrived.
     - bench runs ``core_reset`` and ``link_events`` (configuration gate)
   * - S5
     - An idle unit's gate stayed closed for a register clear and for a fall of
       ``link_X_up``.
     - serious
     - Every unit requests its clock on a command, on ``cfg_update`` and on a
       change of ``link_X_up``. The core acknowledges a command only after the
       units have acted on it.
     - bench run ``link_events`` (clear and link fall from idle)
