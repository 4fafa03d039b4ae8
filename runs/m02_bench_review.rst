M02: cases for the survivors that M01 left, and the bench's open weaknesses
==========================================================================

Run M01 left seven survivors of the review draws without a case, and the
README listed three weaknesses of the Release 1.2 bench: the ``link_events``
run's stray flits never arrived while the check watched, ``REPLAYS`` was not
part of the clear-order sweep, and the reference model counted no host error
for a packet whose fourth flit is not a tail when a new head follows it, while
the local port counts one. Commit b22b569 changes the bench
(``eco/host_event/tb.patch``), the model and the interface specification for
these. The RTL is unchanged.

Survivors that now have a case
------------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - What reaches it
     - Case
   * - the write queue's ``newer_load`` held as the condition of
       ``newer_slot`` alone (reorder unit)
     - The queue holds a newer entry that is not loaded while a read holds
       the older one's bank, and the next packet's head already waits at the
       input, so the mutant loads that head's slot. This needs a stored tail
       right behind a read of the same bank, which a run of even-length stored
       packets gives, and the next head with no gap.
     - ``reorder``: node 3 stores three two-flit packets and releases them
       while a four-flit packet of node 20 and its next packet arrive 0 to 5
       cycles behind, in 12 rounds. Two rounds reach the state at every seed.
   * - bit 15 of ``REPLAYS``, and the saturation value of ``REPLAYS`` (bit 6
       of its constant)
     - 32,768 and 65,472 replays on one link
     - ``retry``: every peer has no room and nacks each replay pass, so all
       four links replay once every six cycles together, and the input from
       the opposite link fills so that the block nacks each pass too. Idle
       words from the peers arrive malformed. Four rounds stop below 0xFFFF,
       one short of it, past it and further past it, and all twelve link
       counters must equal the peers' tallies, capped at 0xFFFF. Then
       ``CLEAR_COUNTERS`` returns them to 0. The case takes the place of the
       8,200-nack case on link s, whose check it makes on every link.

Each case was first shown on copies of the patched RTL with the survivor
applied by hand, in the named instance (or in all four links, for the
counter), with the bench built with and without the RTL's assertions. Every
copy failed the new case at seeds 1 to 3, with messages such as:

.. code-block:: text

   BENCH FAIL [cycle 39188] tail behind a read: packet 6519 not delivered
   saturate: replays below the cap: REPLAYS of link s is 65471 after 65534
   saturate: nacks below the cap: REPLAYS of link n is 10846 after 43614

The same saturation case also fails a copy whose ``NACKS`` saturates at
0xFFBF in link e, and one whose ``CRC_ERRORS`` does in link w. The
``newer_slot`` survivor was caught by chance at seeds 1 and 3 by the old
bench in these local runs, and survived at seed 2 and in sign-off's draw.

Weaknesses that are closed
--------------------------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Change
     - Shown by
   * - The west peer of ``link_events`` had already left its restart state
     when its eight stray flits were set, and sent them at the next restart,
     long after ``CONFIG_VALID``.
     - The peer is held unconfigured until the block's restart requests
       appear, then sends the stray flits from sequence 0. The case counts
       them and fails if none was sent. After the window the links must have
       sent restart requests only, ``STATUS`` must show ``DRAINED`` with no
       link running, every counter must read 0, and the first flit after the
       configuration must be taken at sequence 0 with no nack.
     - Two hand copies of ``link_receiver.v`` that accept flits before
       ``CONFIG_VALID`` pass the old bench and fail the new one
       (``configuration gate: STATUS 000000f0 after the stray flits``).
       The log of S15 reads ``8 stray flits sent on link w before
       CONFIG_VALID``.
   * - ``REPLAYS`` was not swept against the clearing command.
     - The north peer loses one flit in every round of the sweep, so that the
       block replays it by timeout, the only replay of the sweep. With
       ``TIMEOUT`` at 20 the replay falls in the cycle in which link e counts
       the middle word of its burst, so ``TIMEOUT`` pairs with ``REPLAYS`` of
       link n, which reads 1 exactly when ``CRC_ERRORS`` of link e reads 2 or
       3. The sweep fails unless the clear met the replay at least once.
     - A copy whose clear wins over a replay in ``REPLAYS`` and one whose
       ``TIMEOUT`` flag loses to ``CLEAR_EVENTS`` pass the old bench and fail
       the new one (``offset 7, TIMEOUT 1 with REPLAYS of link n 0``). S15:
       ``REPLAYS of link n cleared 24 times, kept 23 times, met by the clear
       4 times``.
   * - The model counted no host error for a packet whose fourth flit is not
       a tail when a new head follows, and the local port counts one at the
       fourth flit. The interface specification allowed both readings, and
       no case sent it.
     - The specification (Injection) now says that such a packet counts one
       error when its fourth flit is taken, whatever follows, and the model
       does so. The ``regs`` run's discard cases gain this seventh kind, with
       its event and interrupt.
     - S15, run ``regs``: ``fourth flit without a tail: EVENTS 00000010,
       IRQ_ENABLE 10, ahb_irq 1``.

The interface specification also states now, under Link pause, that a nack
due to leave in the cycle in which ``link_X_up`` falls is dropped but counted,
the finding of M01. The RTL is unchanged.

Review draws with the new bench
-------------------------------

``signoff run signoff/grysbok_rtr_host_event.toml --only mutants --seed N -j
3`` at commit b22b569, beside run S15:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Survivors
   * - seed 2
     - 27 of 30, 90.0%
     - 19 of 20, 95%
     - the link s clock request, the local clock gate enable, the nack's end
       term, ``link_up_q`` in the core reset
   * - seed 3
     - 29 of 30, 96.7%
     - 20 of 20, 100%
     - the reorder SRAM write enable
   * - seed 4
     - 29 of 30, 96.7%
     - 20 of 20, 100%
     - the orphan flit

M01's draws at seeds 3 and 4 caught 28 of 30 each. The survivors that remain
are those that M01 explains: the two clock enables rest on ``make
eco-gates-idle``, the nack's end term is equivalent, ``link_up_q`` in the core
reset moves the first restart request by one cycle, which the specification
leaves open, the SRAM write enable is equivalent only because the memory
model returns the old word on a write cycle, and only a peer that breaks the
link protocol sends an orphan flit.

Cost
----

The ``retry`` run grew from about 64,700 to 410,500 cycles. The saturation
case alone takes 395,240 cycles, of which the replays need at least 393,216,
six cycles each. A replay can't come faster by a legal peer: the receiver
nacks only the first flit of each pass, each nack cuts the pass short, the
timer stands still during a replay and ``TIMEOUT`` is at least 16, and a
replay after a link rise is not counted. The ``reorder`` run grew by about
2,200 cycles, ``regs`` by about 1,900 and ``link_events`` by about 300. Sign-off's
figure for the RTL simulation of all twelve runs rose from 4.3 to 8.3 s (run
S15), against its limit of 40 s. On the routed netlist
each start of ``retry`` took 675 to 706 s against 110 to 141 s, and sign-off's
``gatesim`` check grew from 2,646 to 2,984 s (run S15).

Not done
--------

- The tail-behind-a-read state is met in 2 of the 12 rounds, at fixed
  offsets. The case rests on the present pipeline timing, and a change of a
  cycle there can move it out of reach without a failure. The case does not
  report how often the state was met, since the bench can't see inside the
  write queue.
- The clear-order sweep's ``TIMEOUT`` of 20 is set to the present link
  pipelines. A change there makes the pairing with link e fail, not pass.
- The saturation case does not check the clear of a saturated counter by a
  core reset.
- No stray flit with a bad CRC is sent before ``CONFIG_VALID``, so counting
  ``CRC_ERRORS`` in that state is not tested there.
- The hand copies were run at RTL only. The new cases ran on the netlists
  only in sign-off's ``gatesim`` check of S15, on the unchanged design.
