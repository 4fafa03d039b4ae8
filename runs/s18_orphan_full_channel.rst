S18: an orphan flit into a full channel, and the bench's sign-off checks
========================================================================

Run M03 left one rule of the interface specification's Receiver section
without a case: an orphan flit whose link's last head went to a full channel
is nacked and counted, although it will be discarded. Commit 21d3d9c adds
``link_orphan_flit_full_channel`` to the ``link_events`` run. The RTL is
unchanged.

The case
--------

The west output is held. On link e a two-flit packet goes to channel 0 and a
four-flit packet then fills channel 1 and closes, both acknowledged with no
nack. An orphan body flit follows, with a three-flit and a one-flit packet
behind it. While channel 1 is full, ``EVENTS`` must read 0x1 and nothing behind
the orphan may get through. Once the west output is released, every packet
must leave in order and the orphan nowhere. From the peer's log of words,
every copy of the orphan but the last must have been nacked with its
sequence, with no other nack, and ``NACKS`` of link e must equal that count.
At seed 1 the orphan was sent 15 times and nacked 14 times. The case adds
about 640 cycles to ``link_events`` (8,194 to 8,836 at seed 1).

Three mutants of the orphan's room test in ``link_receiver.v`` were planted
in copies of the patched RTL: the test always passed, taken on the other
channel, or always on channel 0. Each fails the new bench at seeds 1 to 3
(``case link_orphan_flit_full_channel: 14 nacks, 0 of them for the orphan,
for 1 copies of it``), and each passes the bench of M03.

Sign-off
--------

``signoff run signoff/grysbok_rtr_host_event.toml --only
design,bench,coverage,mutants,gatesim -j 8`` at commit 21d3d9c, on the layout
of E05, with ``make eco-own-checks`` and review draws at seeds 2 and 3 beside
it:

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 884 s
   PASS  gatesim      24 of 24 items passed, 1035 s
   SIGNOFF PARTIAL grysbok_rtr_host_event (not signed off): 5 passed

Coverage (1,221 of 1,223 lines, 601 of 606 branches) and the default draw (29
of 30, 17 of 20) equal S17's. The RTL simulation of the twelve runs took
5.1 s. The review draws caught 28 of 30 and 19 of 20 at seed 2 and 29 of 30
and 20 of 20 at seed 3, as in M03. ``make eco-own-checks`` passed all 14.
The other checks were not run again, since only the bench changed, and
``equiv`` stays open as in S17.

Not done
--------

Only one layout of the channels is tested, so a room test that always used
channel 1 would pass. The channel 0 that a core reset leaves as the last
head's is not tested.
