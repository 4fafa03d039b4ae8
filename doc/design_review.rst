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
       cycles after the oldest. The throughput figure is the lowest of the
       workload's rates, host rates included. The workload made no
       acknowledgement packet until run S21 added a case in which the host
       sends to other nodes than those that send to it. The local port then
       carries 2L/(2L+1) flits per cycle for L-flit packets (0.800 at two
       flits), which misses one flit per cycle and is listed as a miss.
     - bench run ``workload`` (host rate and acknowledgement packet count, and
       the local rates with acknowledgement packets by packet length), run S21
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
       every node. Reopened in Release 1.3: a packet stored for a predecessor
       that a reset had lost kept ``DRAINED`` low for ever, so the recovery
       never reached ``CLEAR_ALL``, and the flow from its source stayed
       blocked. ``DRAINED`` now counts a stored packet only once it can be
       released, and ``CLEAR_ALL`` discards the rest.
     - bench run ``core_reset`` (recovery with stop, drain and clear, after a
       neighbour's reset and after the node's own reset, each with a packet
       stored for a lost predecessor), run S21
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

Release 1.2
-----------

The host discard event and the counter clear order were planned as a
functional ECO on the Release 1.1 layout: gates added by hand beside the
changed registers, the start cells locked, and only the touched nets routed
again. Working the plan through the layout showed the faults H1 to H7
below. Each is fixed in the ECO's scripts, and the runs that cover them are
in the record of run E02. H8 came from review draws of the mutant check after
the ECO (run M01) and is fixed in the Release 1.2 bench, and H9 and H10 from
the survivors and weaknesses that M01 left (run M02). H11 and H12 came from
reading the RTL and from the gaps that M02 left (runs M03 and S18), and H13
from the gaps that S18 left (run S19). H17 came from review draws of mutants
on the Release 1.3 RTL (run M04).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The replay counters hear their event through two nets. Synthesis merged
       ``nack_replay | timeout`` into the counter's clock gate enable, so no
       single net carries ``replay_start`` in the north and south links.
     - serious
     - The net finder looks for the one net through which everything but the
       counter, its clear and the reset reaches the clock gate. Where there is
       none, it makes the event from the two nets at that boundary with one
       gate (AO221 in place of AO21), checked by simulation against the
       enable.
     - the finder's log in run E02, and the equivalence proof of the routed ECO
       netlist against the patched RTL (``make eco-lec-final``)
   * - H2
     - Six new gates across the die read ``cmd_valid`` straight from its flop,
       which has only a 1x output. Its load rose to 22.5 fF and its slew to
       217 ps, and setup at SS fell from 58.4 to 16.2 ps on the ECO's own
       timing.
     - serious
     - One NOR3 beside the command registers makes the clear for all thirteen
       counters, so each command register drives one new load.
     - run E02, first and second layout (setup at SS back at 58.4 ps before
       the hold repair)
   * - H3
     - The release's rows are full of fillers, so hold repair after the
       functional stage found no room for a hold cell (RSZ-9913), and FF hold
       stayed at 9.3 ps, under the 10 ps floor.
     - serious
     - The hold and limit stages take every filler out before the repair, as
       the release's post-route ECO does, and fill again after routing. Start
       cells stay locked, and sign-off's ``[frozen]`` placement check doesn't
       count fillers.
     - run E02 (FF hold 12.1 ps at the ECO check), sign-off's ``frozen`` and
       ``slack`` checks
   * - H4
     - A new cell and a new net took the same name, which a Verilog netlist
       can't hold. Sign-off's netlist reader stopped on the routed netlist.
     - minor
     - New nets carry a prefix of their own.
     - sign-off's ``frozen`` check reads the routed netlist (run E02)
   * - H5
     - A make call that reads the ECO layout with the patched synthesis as its
       netlist rebuilt the Release 1.1 layout from that netlist, in place,
       because the release's layout stages follow the synthesis netlist.
     - serious
     - Every make call that reads the ECO layout with changed settings names
       the routed files of both layouts as old (``make -o``), so that no layout
       is rebuilt through it. The release's layout was restored and compared
       file by file with the clean-checkout run S10.
     - run E02
   * - H6
     - The plan said that ``HOST_ERROR`` rises shortly after a core reset that
       cuts a host packet. While ``INJECT_STOP`` is set, the local port holds
       the rest of the cut packet at the port, and it rises only once the stop
       is cleared.
     - minor
     - The specification's core reset section states the condition, and the
       model expects the rise only after the stop is cleared.
     - bench run ``core_reset`` (``HOST_ERROR`` stays 0 while the stop holds the
       cut packet's tail, then rises with ``ahb_irq``)
   * - H7
     - The reference model dropped a lone body flit by itself, while the local
       port discards every flit from it up to the next tail as one packet. The
       new discard cases send such a flit, and the model then predicted the
       wrong flits and counts.
     - minor
     - The model discards up to the next tail, as the specification states.
     - bench run ``regs`` (a lone body flit among the discard cases)
   * - H8
     - The plan took the bench's mutant score from sign-off's default draw (29
       of 30). Three review draws caught 22 to 25 of 30, under the bar of
       85%, because many paths were reached with one link, one context or one
       timing only: a cut on link w, debts of most nodes, the sequence wrap
       with an acknowledgement packet in the window, route choices between
       unequally loaded outputs.
     - serious
     - New cases in the ``retry``, ``reorder``, ``link_events`` and ``routes``
       runs, each failing on a survivor for a rule of the specification. The
       link peer repeats its nack on every new pass of a failed flit.
     - run M01 (the same draws catch 27 to 28 of 30) and sign-off's
       ``mutants`` check in run S14
   * - H9
     - No case checked a counter at 0xFFFF, a stored tail held in the write
       queue behind a read while the next head waits, or ``REPLAYS`` against
       the clearing command. The ``link_events`` run's stray flits were sent
       long after ``CONFIG_VALID``, so its check never met one. Survivors of
       the review draws sat in the first two.
     - serious
     - A saturation case drives all twelve link counters past 0xFFFF at once.
       A reorder case puts a four-flit packet's tail behind a read with the
       next head at the input. A replay by timeout joins the clear-order
       sweep, paired with ``TIMEOUT``. The west peer sends its stray flits
       while the block waits for its configuration.
     - run M02 (review draws catch 27 to 29 of 30) and sign-off's ``bench``
       and ``mutants`` checks in run S15
   * - H10
     - The model counted no host error for a packet whose fourth flit is not
       a tail when a new head follows, and the local port counts one at the
       fourth flit. The specification's Injection section read both ways.
     - minor
     - The specification states that such a packet counts one error when its
       fourth flit is taken, and the model follows it.
     - bench run ``regs`` (the seventh discard kind, with its event and
       interrupt)
   * - H11
     - The specification defined no outcome for a body or tail flit that
       reaches a link while no packet is open there, and no case sent one. A
       review draw's mutant that writes such a flit into a channel survived
       (run M02).
     - minor
     - The specification (Receiver) states that the flit is acknowledged,
       written to no channel and counted nowhere, and that it is nacked and
       counted while the channel of the link's last head is full, as both
       releases do.
     - bench run ``link_events`` (a body and a tail flit with no open packet
       on every link, then two packets behind them, and a body flit on link
       e while the last head's channel is full), runs M03 and S18
   * - H12
     - The cases of H9 left three gaps: no bad-CRC word reached a link before
       ``CONFIG_VALID``, no core reset cleared a saturated counter, and the
       held tail was met at two fixed offsets out of six, so a change of one
       or two cycles could move it out of reach without a failure.
     - minor
     - Every link gets a word with a bad CRC before the configuration, which
       must count in ``CRC_ERRORS`` and raise ``LINK_ERROR`` alone. Every
       link's ``CRC_ERRORS`` is saturated ahead of the ``core_reset`` run's
       reset and must count from 0 after it. The held-tail sweep runs from 4
       cycles before to 8 after the releasing packet, where the present RTL
       holds the tail at 1 and 3.
     - bench runs ``link_events``, ``core_reset`` and ``reorder``, run M03
   * - H13
     - The cases of H11 and H12 left two gaps: the orphan flit met a full
       channel 1 only, so a room test fixed on channel 1, or a last-head
       channel that a core reset sets to 1, passed; and ``HOST_ERRORS``, a
       counter that the patch changes, was never saturated, so neither its
       clear nor the core reset was seen to bring it back from 0xFFFF.
     - minor
     - The orphan flit also meets a full channel 0 behind a last head in
       channel 0, and a channel 0 filled by single flits before any head
       since the core reset (a single flit sets no last head). The host
       sends lone tail flits beside the counter rounds of the ``retry`` run
       and the saturation ahead of the core reset, so that ``HOST_ERRORS``
       passes 0xFFFF before ``CLEAR_COUNTERS`` and before the core reset.
       ``NACKS`` and ``REPLAYS`` are still not saturated ahead of a core
       reset.
     - bench runs ``link_events``, ``retry`` and ``core_reset``, run S19
   * - H14
     - The host offers the head of a packet to a destination whose window is
       full while its previous packet, to another output, has no tail. The
       cut marker was written only from the input register, which the head
       could not enter, so the open packet kept its output. When transit
       traffic needed that output and the release that the window waited for
       came in behind it, the router deadlocked.
     - serious
     - The local port writes the cut marker, once, as soon as such a head is
       offered, also while the head waits for its window.
     - bench run ``credits`` (a head to a full window closes the host's open
       packet, which transit traffic and the release need), run S21
   * - H15
     - A host discard was counted when its flit reached the input register.
       A flit taken while the port waited behind an earlier packet was
       counted only when the port moved on, after any ``CLEAR_COUNTERS`` or
       ``CLEAR_EVENTS`` written in between.
     - minor
     - The local port follows the host's packet from a registered copy of
       ``loc_in`` and counts every kind of discard in the cycle after the
       deciding flit is taken, a cut in the cycle after its head is offered.
     - bench run ``regs`` (a fourth flit that is not a tail, and a head to
       this node, each taken while the port waits), run S21
   * - H16
     - The shift constraints held ``scan_en`` at 1, which voided its input
       delay, so no report gave its delay to the scan enables and the
       integration notes gave the tester no settle time.
     - minor
     - The shift mode times ``scan_en`` as a switching input with the scan
       budget of each clock, the layout repairs its tree, the final report
       gives its longest and shortest delays, and the integration notes give
       the settle time and the capture rule for the two clocks.
     - sign-off's timing checks in the shift mode, final report
       ``9_final_scan_enable.rpt``, run R02
   * - H17
     - The idle clock gate check read each gate wrapper's ``enable`` port, so a
       gate cell whose ``ENA`` pin is held at 1 kept its unit clocked in idle
       and passed it (survivor of a review draw of mutants at seed 2).
     - minor
     - The check reads each gate cell's ``ENA`` and ``SE`` pins, which the
       cell latches.
     - ``make gates-idle`` on a copy of the RTL with that pin held, run M04
