S10: make signoff from a clean checkout, Release 1.1
====================================================

Commit bd22d9f was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` was run there with an empty ``HOME`` and no
``build/`` folder, at the default thread counts (4 for each tool, 8 for the
sign-off command). It ran synthesis, every layout stage with the scan order
and the post-route ECO, the hand-off views, every own check, the whole
sign-off with ``--record``, the hold cell census and the hand-off package, and
exited 0 after 61 minutes (synthesis and layout to GDS 10 minutes, the ECO 3.3
of them; the views 1 minute; the own checks 6 minutes; sign-off 44 minutes).
Other runs shared the machine for part of that time.

An earlier start of this run, at commit 8472520, was stopped after sign-off's
structure check failed: the configuration still allowed latches named
``scan_lockup_*``, and the new order places none, so the allowance matched
nothing. Commit bd22d9f removed it.

.. code-block:: text

   check-floorplan          PASS
   check-scan               PASS
   lec-final                PASS
   bump-sources-check       PASS
   macro-report             PASS
   slvt-share               PASS
   views-check              PASS
   four-state               PASS
   gates-idle               PASS
   scan-shift               PASS
   latency-rtl              PASS
   latency-routed           PASS
   idle-power               PASS
   handoff                  PASS
   PASS  structure    7 of 7 items passed, 82 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  power        4 of 4 items passed, 1315 s
   PASS  ir           2 of 2 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 2245 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grysbok_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report:

.. code-block:: text

   setup/func/SS 0.06705 ns (at least 0), u_link_s.u_receiver.rx_flit[74]$_DFFE_PP_/QN
       to u_link_s.u_transmitter.replay_reading...
   hold/func/FF 0.011691 ns (at least 0), loc_in_flit[39] to u_local.skid_flit[39]$_DFFE_PP_/D
   hold/shift/FF 0.011691 ns (at least 0), same path
   goals cell_area_um2 9963.4 (at most 10200)
   goals power_mw 86.33 (at most 86.4)
   drop/VDD 1.076 % (at most 3), 7.53 mV at output4490 (105.975, 174.69)
   drop/VSS 1.622 % (at most 3), 11.4 mV at u_reorder.bank0.high.macro (10.52, 42.384)
   mutants all 96.667 % (at least 85), 29 of 30 caught
   mutants control 85 % (at least 70), 17 of 20 caught
   routing rules 0 violations

Before and after
----------------

Release 1.0 is run S08 (commit 04fa7b5). Its layout was rebuilt at that
commit for this comparison and came out the same (11,555 hold cells, 9,192 on
scan inputs, setup +68.41 ps and hold +11.995 ps by sign-off's slack check);
the S08 figures of hold at TT and SS in shift mode, the census by unit and the
project's own power figures below are from that rebuild. Release 1.1's layout
figures and hold cell census are from this run; the scan hops, the hold loss
and the drop variants were taken on a build of the same commit in the working
checkout, whose stage reports and census equal this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S08)
     - Release 1.1 (S10)
   * - hold cells: all / on scan inputs
     - 11,555 / 9,192
     - 2,620 / 451
   * - hold cells on port registers / SRAM pins / functional data / other
     - 2,070 / 121 / 129 / 360
     - 1,802 / 146 / 182 / 57
   * - lock-up latches
     - none
     - none
   * - cells after layout
     - 62,657
     - 53,556
   * - cell area (um2)
     - 10,537.1
     - 9,963.4
   * - power under the workload, sign-off ``power_mw`` (mW)
     - 86.41
     - 86.33
   * - standard-cell power at TT, own check: workload / idle (mW)
     - 26.774 / 0.740
     - 26.690 / 0.737
   * - idle ratio
     - 2.8%
     - 2.8%
   * - setup at SS, func (ps)
     - +68.4
     - +67.1
   * - hold at FF, func / shift (ps)
     - +12.0 / +12.0
     - +11.7 / +11.7
   * - hold at TT, func / shift (ps)
     - +16.8 / +16.8
     - +17.5 / +17.5
   * - hold at SS, func / shift (ps)
     - +21.3 / +21.3
     - +22.8 / +22.8
   * - signal wire length (mm)
     - 518.2
     - 538.0
   * - scan hop wire (mm, ``make scan-hops``)
     - 39.8 (stitched order)
     - 56.9
   * - router violations, design rule markers
     - 0, 0
     - 0, 0
   * - static drop VDD / VSS, assumed bumps
     - 1.08% / 1.62%
     - 1.08% / 1.62%
   * - static drop, rails swapped / a VSS bump missing (``make ir-variants``)
     - at most 2.32%
     - 1.44% / 2.32%
   * - layout run time, synthesis to GDS
     - 12 minutes (S08); 15 minutes in the rebuild, beside other runs
     - 10 minutes
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

The layout stages' time falls with the hold cells: the clock tree stage with
its repair took 2.2 minutes (3.9 in the S08 rebuild), global route 1.0 (1.9),
detailed route 1.0 (1.6) and the ECO 3.3 (3.9).

Hold cells by unit (census; a cell that reaches several units counts in each):

.. code-block:: text

   unit            S08    S10         unit            S08    S10
   u_ib_e          990     44         u_local         584    369
   u_ib_local      831     44         u_regs          533    177
   u_ib_n          956     48         u_reorder      1944    258
   u_ib_s          833     36         u_switch         55      7
   u_ib_w          979     36         u_xbar          211      9
   u_link_e       1012    538         u_sync_*          3      2
   u_link_n       1061    541         u_gate_link_*     2      0
   u_link_s        866    305
   u_link_w        824    206

The links keep most of their hold cells: they sit on the port registers, whose
input and output budgets set their hold, not on scan hops.

Scan hops of the routed layout (``make scan-hops HOPS_STAGE=9_final
HOPS_SPEF=build/pnr/views/grysbok_rtr_FF.spef``, margin 13 ps, the hold cells
now in place):

.. code-block:: text

   clocks of the hop        hops     <0 <margin  0skew<m   slack   skew   0skew   wire wire90
   same leaf net           13959      0       0        0    17.8    0.3    18.1    1.6    4.7
   same clock gate            27      0       1        0    18.1    3.6    21.3    5.0   23.9
   other branches          1119      0       9        0    22.4   10.0    32.6   14.1   49.2
   all                     15105      0      10        0    18.0    0.3    18.3    1.7    6.6

At the scan order stage, before any repair, 420 hops missed 13 ps, all of them
between branches (29 of them under 0 ps), and none at zero skew.

Hold loss of each stage on this layout (``make hold-loss``, margins 13, 12
and 12 ps):

.. code-block:: text

   stage        endpoints    p50    p90    p95    p99  p99.9    max
   6_cts near       14028    0.3    1.0    1.4    3.7    6.8    8.8
   7_groute near    13278    0.2    0.9    1.2    3.1    8.0    8.9
   8_droute near    12899    0.4    0.8    0.9    1.5    3.0    7.6

By the plan's rule (10 ps plus the 95th percentile near the margin, rounded
up) these would give 12, 12 and 11 ps, against the 13, 12 and 12 ps that the
Release 1.0 layout's losses set and that this layout used. The margins were
not lowered a second time in this release; this is listed as open in the
README.

Failing inputs on the new order: ``make own-checks-fail``, run in this
checkout after S11, ended with every own check failing on its bad input (each
printed its "as it must" line), among them these two:
``make scan-shift-fails`` ties the scan input of the flop 490 places before the
end of chain 7 to 0 in a copy of the routed netlist, and the flush bench failed chain 7 alone
(``chain 7 FAIL: known output after edge 490, before the chain can be full``);
``make check-scan-fails`` takes chain 3's middle scan input off its net in a
copy of the routed DEF, and the scan rules failed (``chain 3 does not run from
scan_in[3] to scan_out[3]``, ``490 scan flops lie in no chain``, ``chains on
core_clk run from 490 to 980 flops, more than one flop apart``).

The hand-off package in ``build/handoff`` was gathered and checked in the same
run (``handoff PASS``). The release run S11 followed in the same checkout.
