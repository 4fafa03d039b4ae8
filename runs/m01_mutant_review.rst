M01: review draws of the mutant check, and the cases they asked for
===================================================================

Sign-off's ``mutants`` check draws 30 mutants of the RTL over all modules and
20 in control logic, runs the bench on each, and asks that 85% and 70% of them
are caught. In S10 (Release 1.1) and S12 (Release 1.2) its default draw
caught 29 of 30 and 17 of 20. ``signoff run ... --only mutants --seed N``
makes another draw for a review. Three such draws of the ECO configuration
and one of the release configuration were made in the working checkout at
commit 7dfb077, before any bench change:

.. list-table:: Review draws on the bench of S12
   :header-rows: 1

   * - Configuration, draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Run time
   * - Release 1.2, seed 2
     - 22 of 30, 73.3% (FAIL)
     - 15 of 20, 75%
     - 440 s
   * - Release 1.2, seed 3
     - 25 of 30, 83.3% (FAIL)
     - 18 of 20, 90%
     - 495 s
   * - Release 1.2, seed 4
     - 25 of 30, 83.3% (FAIL)
     - 15 of 20, 75%
     - 581 s
   * - Release 1.1, seed 2
     - 20 of 30, 66.7% (FAIL)
     - 15 of 20, 75%
     - 833 s

So the bench catches about four mutants in five, not 29 in 30, and the default
draw's figure was a lucky one. Of the 30 mutants that survived the three
Release 1.2 draws, the 28 that are not clock enables were each applied by hand
to a copy of the patched RTL, in the named instance only, and run through the
twelve runs. 27 survived as drawn. The copy of the 28th, the write queue's
``newer_load``, held the condition for a whole block and was caught, so it was
another mutant (see below). The draws ran beside other work, so their times
are wall times under load.

What the survivors had in common
--------------------------------

Most of them sit in logic that the bench reaches with only one instance or one
timing: a cut and the discard after it on link e but never on link w, a
full-channel cut marker only on link e, contexts and acknowledgement debts of
the few nodes that the runs use, the sequence wrap never reached with an
acknowledgement packet in the window, route choices where both outputs were
equally loaded, counters whose checks took a range, not a value.

The Release 1.2 bench (``eco/host_event/tb.patch``) gains these cases, each in
one of the twelve existing runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Mutants it catches
   * - retry
     - a nack on link n for the second flit of a packet, sent again on the
       nack and never by time-out; a one-flit packet nacked 8,200 times on
       link s, with ``REPLAYS`` equal to the nacks delivered; a corrupted flit
       just before link n pauses, nacked after the pause; two bursts on link
       s, each nacked once; the full-channel cut marker on link w
     - the nack ignored by the transmitter, bit 13 of ``REPLAYS``, the nack
       cleared during a pause, a nack that never ends, the restart answered
       into a full channel
   * - reorder
     - two releases owed at once for each source; a head with ``ack_valid``
       clear inside the window; ``CLEAR_NODE`` of owed debts; a copy into a
       taken slot for each source; an acknowledgement packet across the
       sequence wrap; a copy of a stored packet around the packet before it
     - debts that wait for the timer or outlive a clear, a release without
       ``ack_valid``, a freed slot that stays taken (two contexts), an
       acknowledgement packet stored as data, an in-order copy passed twice
   * - link_events
     - a host packet to the west neighbour cut after two flits, twice, one
       cycle apart
     - the discard that never ends, false credits during the discard
   * - routes
     - channel turns at each input; a head with a choice of outputs, one with
       staged flits; three rounds of waiting requests; the even column;
       ``DRAINED`` with flits unacknowledged; ``CLEAR_ALL`` followed by
       traffic both ways
     - channel 1 always first, phantom and lost waiting requests, staging
       count stuck, ``DRAINED`` that ignores the links, ``CLEAR_ALL`` lost

The link peer of the bench now repeats its nack on every new pass of a failed
flit, as the link protocol asks, not only on a sequence error. Only the new
south case meets that path.

With the new cases, all twelve runs pass on the patched RTL at seeds 1, 2 and
3, and each of the 21 mutants above fails a run, also with the RTL's
assertions left out of the build, as in the netlist runs. In sign-off's
bench runs the changed runs grew from S12 to S14 as follows: retry from 12,346
to 64,738 cycles (8,200 nacks), reorder from 22,918 to 35,641, routes from
6,577 to 10,344 and link_events from 5,025 to 7,178. Each run still takes
under 2 s in the simulator.

Survivors without a new case
----------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no case
   * - a term of the nack's end (``nack_pending & running`` held at 1, link e)
     - equivalent: a nack can be pending only while the link runs
       (``link_receiver.v``, the paths into ``nack_issue`` and ``restart_now``)
   * - ``link_up_q`` not cleared by the core reset (link e)
     - the first restart request after a core reset leaves one cycle
       earlier; the specification asks only for two idle words first
   * - an orphan body flit written into a channel (link w)
     - only a peer that breaks the link protocol sends one, and the
       specification defines no outcome for it at a link
   * - write enable of one SRAM of reorder bank 1 held high
     - each read also overwrites the word it reads, which is dead and
       rewritten before any later read; this rests on the SRAM model
       returning the old word on a write cycle
   * - the saturation value of ``REPLAYS`` (bit 6), and bit 15 of
       ``REPLAYS``
     - they show only after 65,471 and 32,768 replays, about 393,000 and
       197,000 cycles
   * - clock request of link s with the reset term inverted, and the local
       unit's clock gate enable held high
     - a clock that runs more often reloads each register with its own value;
       ``make eco-gates-idle`` probes the enables and fails on such changes
       (Release 1.1: run S10)
   * - the write queue's ``newer_load`` held as the condition of
       ``newer_slot`` alone
     - not analysed: the copy made by hand held the condition for the whole
       block and was caught by the bench of S12, so it was another mutant. The
       drawn one survives the new bench too

Finding
-------

While building the nack-over-pause case, the link was also dropped one cycle
later than the case now does. The unchanged RTL then counted a nack in
``NACKS`` that never went out: the receiver takes the nack as sent in the cycle
in which ``link_n_up`` falls, while the transmitter's output is already held
idle. No data is lost, since the peer replays on the rise, but the interface
specification counts nacks sent. The case keeps to the cycle in which the RTL
meets it, and the difference is listed in the README as open.

New draws with the new bench
----------------------------

The same three draws were made again at commit dab7650, which holds the new
cases (``--only mutants --seed N``, beside run S14):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Survivors
   * - seed 2
     - 27 of 30, 90.0% (PASS)
     - 19 of 20, 95%
     - the link s clock request, the local clock gate enable, the nack's
       end term, ``link_up_q`` in the core reset
   * - seed 3
     - 28 of 30, 93.3% (PASS)
     - 20 of 20, 100%
     - the ``REPLAYS`` saturation value, the SRAM write enable
   * - seed 4
     - 28 of 30, 93.3% (PASS)
     - 19 of 20, 95%
     - the orphan flit, bit 15 of ``REPLAYS``, ``newer_slot``'s condition

Every survivor is one of the table above. The default draw of sign-off is
judged in run S14. The Release 1.1 bench in ``tb/`` is locked and keeps its
figure: its configuration's review draw at seed 2 caught 20 of 30.
