E06: sign-off's equivalence check of the ECO, tried once more
=============================================================

A pending row whose reason starts with 'tool:' is tried again in each new
working session, since the command may have changed. Release 1.2 has one,
sign-off's ``equiv`` on the ECO configuration, so it was run again with the
command as installed (1.6d).

The run
-------

At commit 3873390, on the layouts of E05 (the routed DEFs read
``a6dcdbc0...c62b`` for Release 1.1 and ``489f774e...d7e9`` for the ECO, as
in E05), ``signoff run signoff/grysbok_rtr_host_event.toml --only equiv --out
build/signoff/e06_equiv -j 8`` ran with ``patience = 6`` as configured, from
23:50 to 01:07 (machine time), while the bench runs of S19 shared the
machine:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 4602 s
           error registers: 4934 of 15131 registers' next states are undecided: u_ib_e.count[0], ...
           note: compared only with scan_en = 0

Result
------

It ended as E05 did: 4,934 registers undecided and none found different,
after 77 minutes. Its ``points.txt`` equals E05's line for line (``cmp``).
When the processes were listed nine minutes in, one solver process was
busy and the check used no other thread.

The cause is unchanged (run E03): these registers read the link CRC trees,
which the flat synthesis of the patched RTL associates differently from the
layout. The row in ``signoff/pending`` stays, with this run added to its
list, and Release 1.2 stays open. ``make eco-lec-final`` still stands in.
