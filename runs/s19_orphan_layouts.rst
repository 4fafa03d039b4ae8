S19: the orphan flit in three channel layouts, HOST_ERRORS saturated, and the bench's sign-off checks
=====================================================================================================

Run S18 left two gaps in the orphan flit's cases, and run M03 one in the
counters' saturation. This run closes them in the Release 1.2 bench
(``eco/host_event/tb.patch``, commits e1c41b5, 5b6b07b and 98aa66e). The RTL
is unchanged.

The cases
---------

- ``link_events``: the orphan flit's room test is taken in three channel
  layouts on link e, with the west output held. ``link_orphan_flit_full_channel1``
  is the case of S18 (a two-flit packet in channel 0, a four-flit packet
  filling channel 1). ``link_orphan_flit_full_channel0`` sends three two-flit
  packets, which go to channels 0, 1 and 0, so that the last head's channel 0
  is full and channel 1 has room; the two packets behind the orphan are single
  flits there, since a body flit behind it could meet channel 0 full again and
  be nacked in its own right. ``link_orphan_flit_after_reset`` runs before
  any head of type 01 has reached link e since the run's core reset: five
  single-flit packets go to channels 0, 1, 0, 0 and 0, a single flit sets no
  last head, so the room test must use channel 0. In each the orphan must be
  nacked on every copy until the channel drains (15 sends, 14 nacks at seed 1
  in all three), counted in ``NACKS``, raise ``LINK_ERROR``, and then be
  dropped with the packets behind it in order.
- ``core_reset``: the host sends a lone tail flit, each a discard, in every
  cycle beside the links' malformed words, so that ``HOST_ERRORS`` passes
  0xFFFF with ``CRC_ERRORS`` ahead of the core reset. It must read 0xFFFF
  before the reset and the model's count (0) after it. The run grew by 51
  cycles (74,761 to 74,812 at seed 1).
- ``retry``: the host does the same during the counter rounds of
  ``link_counters_saturate``, so that ``HOST_ERRORS`` reads 0xFFFF when
  ``CLEAR_COUNTERS`` clears the twelve link counters and must read 0 after
  it. The run grew by 49 cycles (410,469 to 410,518 at seed 1).

Mutants planted by hand
-----------------------

Each is a copy of the patched RTL with one change, run with the bench of
the commit before the case's own (3873390 for the orphan's layouts,
e1c41b5 and 5b6b07b for the two ``HOST_ERRORS`` cases) and with the bench
of 98aa66e, at the seeds shown:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench before
     - Bench after
   * - the orphan's room test always on channel 1 (``link_receiver.v``)
     - passes (seeds 1 to 3)
     - fails, ``link_orphan_flit_full_channel0`` and ``_after_reset``
       (seeds 1 to 3)
   * - the orphan's room test always on channel 0
     - fails (seeds 1 to 3)
     - fails, ``link_orphan_flit_full_channel1`` (seeds 1 to 3)
   * - the last head's channel reset to 1
     - passes (seeds 1 to 3)
     - fails, ``link_orphan_flit_after_reset`` (seeds 1 to 3)
   * - a saturated ``HOST_ERRORS`` kept through the core reset
       (``local_port.v``)
     - passes (seeds 1 to 3)
     - fails, ``register 0x088 reads 0000ffff, expected 00000000``
       (seeds 1 to 3)
   * - ``CLEAR_COUNTERS`` skips a saturated ``HOST_ERRORS``
     - passes (seeds 1 and 2)
     - fails in ``retry`` (seeds 1 and 2)

The first version of ``link_orphan_flit_full_channel0`` sent a three-flit
packet behind the orphan. Its body flit met channel 0 full and was nacked,
as the specification requires, and the case, which allows no nack but the
orphan's, failed on the unmutated RTL (15 nacks, 14 for the orphan). The
packets behind it became single flits.

Sign-off
--------

``signoff run signoff/grysbok_rtr_host_event.toml --only
design,bench,coverage,mutants,gatesim -j 6`` at commit 98aa66e, on the layout
of E05, beside run E06 and the review draws below:

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  gatesim      24 of 24 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1285 s
   SIGNOFF PARTIAL grysbok_rtr_host_event (not signed off): 5 passed

Coverage (1,221 of 1,223 lines, 601 of 606 branches) and the default draw (29
of 30, 17 of 20, the same four survivors) equal S18's. Review draws
(``--only mutants --seed N -j 3``) caught 28 of 30 and 19 of 20 at seed 2
and 29 of 30 and 20 of 20 at seed 3, as in M03 and S18, with the same
survivors. ``make eco-own-checks`` passed all 14 (2.5 minutes). The other
checks were not run again, since only the bench changed, and ``equiv`` stays
open (run E06).

Not done
--------

``NACKS`` and ``REPLAYS`` are saturated only ahead of ``CLEAR_COUNTERS``,
not ahead of a core reset: a second saturation costs about 346,000 cycles,
which would double the ``retry`` run or add that to ``core_reset`` in the
gate-level runs as well. ``DROPS`` and ``CUT_PACKETS``, which the patch
leaves as they were, are not saturated ahead of either.
