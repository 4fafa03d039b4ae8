B01: link stream rate at BUF_DEPTH = 2 against the round trip
=============================================================

Run S01 gave about 0.27 flits per cycle for a link stream at ``BUF_DEPTH`` = 2
without the round trip at which it held, and the test it cites is not in the
repository. This run measures the rate against the round trip in simulation
of the RTL of commit 08ab469 with the bench of ``make bench-sources``, in a
copy whose bench top passes ``BUF_DEPTH`` to the block. One west neighbour
sends back-to-back packets through the block to the east link, one flit per
cycle offered. The round trip is counted at the pins, from the negative
acknowledgement on ``link_w_out`` to the replayed flit on ``link_w_in``. The
peer's ``wire_delay`` gives odd round trips (1 + 2 x delay), and one extra
cycle toward the block gave R = 8. The rate is the advance of the block's
acknowledgement sequence over 4,000 cycles, taken more than 1,000 cycles
after the stream starts. Every run ended in BENCH PASS, and seed 2 gave the
same figures as seed 1.

.. list-table::
   :header-rows: 1

   * - Round trip R (cycles)
     - ``BUF_DEPTH`` 2, four-flit packets
     - ``BUF_DEPTH`` 2, three-flit packets
     - ``BUF_DEPTH`` 3, four-flit packets
   * - 1
     - 0.500
     - 0.429
     - 1.000
   * - 3
     - 0.400
     - 0.333
     - 1.000
   * - 5
     - 0.333
     - 0.272
     - 1.000
   * - 7
     - 0.286
     - 0.230
     - 1.000
   * - 8
     - 0.266
     - not run
     - 1.000
   * - 9
     - 0.250
     - 0.200
     - 1.000
   * - 11
     - 0.223
     - not run
     - 1.000

The block sends the negative acknowledgement three cycles after the flit that
overruns the channel, and each negative acknowledgement lets L flits through
before the next overrun, so the rate is L / (R + L + 3). Streams of one- and
two-flit packets ran at 1.0 at R = 1 and R = 7. Random lengths of one to four
flits gave 0.53 and 0.31 there. The copy of the bench and its test are not
kept in the repository, and nothing was run at gate level or in Poppy.
