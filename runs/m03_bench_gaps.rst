M03: cases for the orphan flit and the bench gaps that M02 left
================================================================

Run M02 left the orphan flit on a link without a case, and listed three gaps
of the Release 1.2 bench: no word with a bad CRC reached a link before
``CONFIG_VALID``, no core reset cleared a saturated counter, and the stored
tail held behind a read was met at two fixed offsets of six. Commits ef166eb
and d6d8c1a change the bench (``eco/host_event/tb.patch``) and the interface
specification for these. The RTL is unchanged.

New cases
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it requires
   * - ``link_events``
     - ``link_orphan_flit``: with the fabric drained, every link peer sends a
       body flit and then a tail flit with a good CRC and the next sequence,
       followed by a three-flit and a one-flit packet to the opposite link
     - Both flits acknowledged with no nack or replay, neither seen at any
       output, the two packets delivered in order, ``EVENTS`` 0, ``DRAINED``
       and every counter as the model has it
   * - ``link_events``
     - ``link_crc_before_config``: before ``CONFIG_VALID``, every link gets
       one word with a bad CRC (a restart answer on n, e and s, a stray flit
       on w)
     - ``CRC_ERRORS`` 1 on every link and ``EVENTS`` 0x1 (``LINK_ERROR``
       alone); ``NACKS`` 0 in the counter check that follows
   * - ``core_reset``
     - ``link_counters_core_reset``: every peer sends 65,599 malformed words,
       one a cycle, so that each link's ``CRC_ERRORS`` saturates, and the
       run's core reset follows with no ``CLEAR_COUNTERS``
     - After the reset, link L gets L+1 malformed words and its
       ``CRC_ERRORS`` reads L+1, with every other counter as the model has it
   * - ``reorder``
     - ``reorder_tail_behind_read``, widened: the four-flit packet is sent
       from 4 cycles before to 8 after the releasing packet, each offset with
       both banks (26 rounds, 12 before)
     - Both sources' packets delivered whole and in order

A probe of the write queue in a copy of the RTL showed the tail held behind a
read at offsets 1 and 3 (one for each bank). It still met it with one cycle
added on the release path (offsets 2 and 4) or on every east-link input (0
and 2). The probe reached inside the design, which sign-off's ``design`` check
rejects in a bench (``bench/inside: ... bind reorder``, first start of run
S17), so the committed bench has no count of the rounds that meet the held
tail.

Mutants planted by hand
-----------------------

Each was planted in a copy of the patched RTL and run at seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``link_receiver.v``: an orphan flit written to its channel, on one link
       chosen at run time
     - Fails on each of n, e, s and w at every seed (``orphan flits: packet
       548 not delivered``: the orphans block their channel)
   * - ``link_receiver.v``: a bad CRC counted only with ``CONFIG_VALID``
     - Fails at every seed (``case link_crc_before_config: CRC_ERRORS of link
       n is 0, expected 1``)
   * - ``link_unit.v``: a core reset keeps a saturated ``CRC_ERRORS``
     - Fails ``core_reset`` at every seed (``counters core reset: after the
       reset: CRC_ERRORS of link n 65535, expected 1``), and passes
       ``retry``
   * - ``reorder_write_queue.v``: a held tail lost as it moves up, or written
       twice
     - Fails the ``reorder`` run at every seed, in its bank-conflict part
       ahead of the case, and in a copy of the run that calls the case alone

Review draws
------------

``signoff run signoff/grysbok_rtr_host_event.toml --only mutants --seed N -j
3`` at commit d6d8c1a, beside run S17:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Survivors
   * - seed 2
     - 28 of 30, 93.3% (M02: 27)
     - 19 of 20, 95%
     - the link s clock request, the local clock gate enable, ``link_up_q``
       in the core reset
   * - seed 3
     - 29 of 30, 96.7% (M02: 29)
     - 20 of 20, 100%
     - the reorder SRAM write enable
   * - seed 4
     - 30 of 30, 100% (M02: 29, the orphan flit)
     - 20 of 20, 100%
     - none

At seed 2 the nack's end term, a survivor of M02, still escapes the bench,
but sign-off now sets it aside by its rule for changes that only a RAM's idle
pins or unused reads see, not as proved, and draws another in its place. At
seed 4 the orphan flit is caught. The survivors that remain are those that M01
explains.

Cost
----

At seed 1, ``link_events`` grew from 7,535 to 8,194 cycles, ``reorder`` from
37,803 to 39,940 and ``core_reset`` from 8,543 to 74,812, of which about
65,600 are the saturation: a counter gains at most one a cycle. The other
nine runs are unchanged. In sign-off (run S17) the RTL simulation of the
twelve runs took 4.7 s and the gate-level runs 2,226 s, on a faster machine
than S15's.

Not done
--------

- The bench can't see the held tail, so a change of more than about four
  cycles on either path could still move it out of the sweep without a
  failure.
- Only ``CRC_ERRORS`` is saturated ahead of a core reset. Each other counter
  would cost at least another 65,535 cycles.
- The orphan flit is sent only while the channel of the link's last head has
  room. A case for a full channel followed in run S18.
