E05: sign-off's equivalence check of the ECO, tried again on a new machine
==========================================================================

The machine was replaced and the sign-off command reinstalled (still 1.6d),
so the one check that keeps Release 1.2 open was tried again. A retry started
late in the session before (E04, ``patience = 6``) was stopped with the
session before it ended, so it gave no result.

The run
-------

At commit 0eae03a, with an empty build folder, ``make final views eco-final
eco-synth`` rebuilt both layouts and the patched copy's synthesis in 8.5
minutes. The routed DEFs read:

.. code-block:: text

   a6dcdbc0f207baf6267b46a1224bc3c16e229c0b78f61a961e94463dbec7c62b  build/pnr/9_final.def
   489f774ea69fe28df338141c82786869c456c54d863a396e1e4e57ad00b7d7e9  build/eco/host_event/pnr/9_final.def

``signoff run signoff/grysbok_rtr_host_event.toml --only equiv --out
build/signoff/e05_equiv -j 8`` then ran with ``patience = 6`` as configured,
while bench simulations used up to eight other threads:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 4571 s
           error registers: 4934 of 15131 registers' next states are undecided: u_ib_e.count[0], ...
           note: compared only with scan_en = 0

Result
------

It ended as E03 did, 15 minutes sooner: 4,934 registers undecided and none
found different. ``points.txt`` holds 1,078 registers of each link input
buffer and 154 to 156 of each link unit, the split that E03 measured (4,312
and 622). The list of S15 was not kept on this machine, so the two were
compared by count and by unit, not line by line.

The cause is unchanged (run E03): these registers read the link CRC trees,
which the flat synthesis of the patched RTL associates differently from the
layout. The row in ``signoff/pending`` stays, with this run added to its
list, and Release 1.2 stays open. ``make eco-lec-final`` still stands in.
