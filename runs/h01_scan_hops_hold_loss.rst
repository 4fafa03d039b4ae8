H01: scan hops and hold loss, before the scan order
===================================================

Release 1.0 (run S08) carries 11,555 hold cells, 9,192 of them on scan inputs.
Two measurements decided what to change: the hold of every scan hop on the
built clock tree before any repair, and what each layout stage's hold
estimate loses on its way to sign-off.

Scan hop census
---------------

``make scan-hops HOPS_STAGE=6_cts_tree`` on the clock tree stage of the current
flow, which is Release 1.0's tree before its repair, with the chains as the
stitch left them (``scan_chains_stitch.txt``). Every hop is timed at FF in shift
mode with parasitics estimated from the placement. Skew is as the check sees it:
the capture clock's late arrival less the launch clock's early one, less the
common path's credit; positive skew costs hold. Margin 13 ps:

.. code-block:: text

   clocks of the hop        hops     <0 <margin  0skew<m   slack   skew   0skew   wire wire90
   same leaf net            3973      0       0        0    17.9    0.1    18.0    1.2    2.9
   same clock gate           372      0     108        0    15.1    4.5    20.2    2.9   10.0
   other branches          10760    802    8109        0    10.4    6.8    17.4    1.5    5.9
   all                     15105    802    8217        0    12.1    5.7    17.6    1.4    5.1

   hops under each hold margin, as timed and at zero skew
   margin, ps     hops  at zero skew
   10             4762             0
   12             7377             0
   13             8217             0
   14             8799           115
   15             9299           478
   16            10285          3177

   wire: total 39.8 mm, median 1.4 um, max 109.0 um

(slack, skew and zero-skew slack are medians in ps, wire in um.) Over 71% of
the hops launch and capture behind different clock gates, and those carry
nearly all the misses. At zero skew every hop keeps at least 13.5 ps. Under
Release 1.0's margin of 16 ps, 3,177 hops would miss even at zero skew, which
no order can mend; under 13 ps, none. Ordering removes the skew term, and the
margin decides the rest. The whole paths of a hop on one leaf net (+18.2 ps)
and of the worst hop (-24.4 ps, between two clock gates, 2.9 ps of
common-path credit) are in the plan's section Hop hold budget.

Hold loss of each stage
-----------------------

``make hold-loss`` on the S08 layout (``PNR_DIR`` set to the S08 checkout's
layout, ``LOSS_STAGES`` with that release's margins of 16, 12 and 14 ps). Each
stage's databases are timed at FF, both modes, on the parasitics the stage
itself used, and every endpoint's slack is compared with its slack on the ECO's
extraction of ``8_eco``. That reference equals sign-off: run again with
``LOSS_REFERENCE`` set to sign-off's own FF SPEF of S08, the reference list of
all 31,873 endpoint slacks came out identical.

.. code-block:: text

   stage        endpoints    p50    p90    p95    p99  p99.9    max
   6_cts            20464    0.3    2.4    3.9    8.1   16.5   18.9
   6_cts near       14093    0.2    1.6    2.7    5.5    8.9   13.2
   7_groute         21485    0.1    2.6    4.9   10.3   14.3   21.4
   7_groute near      9349   -0.1    1.1    1.9    4.6    6.8    8.4
   8_droute         20615    0.5    1.5    2.4    7.5   11.3   11.7
   8_droute near     11652    0.4    1.0    1.2    2.4    4.2    6.8
   (loss in ps = the stage's slack less the reference's; a stage's own row takes the endpoints it saw
    under 40 ps, its 'near' row those from its margin to 10 ps above it)

By endpoint class after the tree (endpoints under 40 ps), the 99th percentile
of the loss is 4.9 ps on scan inputs, 8.6 ps on flop data pins, 13.0 ps on SRAM
pins and 16.9 ps on port registers (a one-off split of the same files). The
long tails belong to the port registers and SRAM pins, whose clock arrivals
move most as the tree and the routes take shape.

Decision
--------

Each stage's margin became 10 ps plus the 95th percentile of its 'near' loss,
rounded up: 13 ps after the tree (was 16), 12 ps at global route (unchanged),
12 ps after detailed routing (was 14). The post-route ECO keeps 12 ps on
sign-off's own extraction and closes what the earlier stages leave. The chains
are ordered on the clock tree before the repair (plan, section Scan). Run L01
has the attempts.
