R03: the clock tree's root buffer, for the power goal
=====================================================

Run S22 read 86.60 mW under the workload against the goal of at most
86.5 mW. This run looked for where the power goes and tried three changes to
the layout, each from the stage that it changes, in separate checkouts of
commit 37290a6 with copies of that commit's build folder, at 4 threads.
The RTL, synthesis and placement are those of R02 in every trial.

Where the power goes
--------------------

Sign-off's power check alone (``signoff run ... --only power``) was run on the
layout of R02, which ``make final`` rebuilt byte for byte (routed DEF
``97c7e7fb...``). It gave 86.598 mW, as in S22. Its ``power/instances.tsv``
was summed by kind of cell:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - macros (Liberty only; sign-off adds 3 mW for each)
     - 12
     - 26.96
   * - registers
     - 15,134
     - 8.30
   * - other logic
     - 122,079 (fill and taps included)
     - 7.89
   * - clock tree buffers
     - 1,069
     - 6.04
   * - clock gates
     - 1,013
     - 1.11
   * - hold cells
     - 2,733
     - 0.30

A walk of the clock nets in the routed database found 584 BUFx24 among the
clock buffers, 575 of them each driven by one of the 1,006 clock gates that
synthesis adds and each driving about 15 registers (8,521 in all). The tree
builder puts the root buffer, ``-root_buf``, on every clock net that it builds
on, and each gate's output is such a net. The flow gave BUFx24 as the root
buffer for the ``core_clk`` pin, and so got it behind every gate.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage and change
     - Result
   * - 1
     - Global route: ``repair_timing -recover_power 100`` with a setup margin
       of 40 ps ahead of the stage's repair, to give the setup slack above it
       back as smaller cells
     - The recovery was taken back by the router ("it saved no area, or it
       cost slack"): the estimate read 22.7 ps at that point, under the
       margin. The stage's own repair then found no setup miss and left the
       slack at 22.7 ps, where R02 had reached 38.7 ps. The final layout read
       +40.7 ps setup at SS and 10,029.4 um2. Its power was not measured,
       since no cell was made smaller. Not kept.
   * - 2
     - Clock tree: ``-sink_clustering_buffer BUFx12_ASAP7_75t_L``
     - 1,105 buffers for ``core_clk`` against 1,007, latency 291.5 to
       312.9 ps against 260.7 to 283.5 ps, and the setup miss before repair
       at -235.1 ps against -204.3 ps. The buffers behind the gates stayed
       BUFx24. Stopped after the tree stage.
   * - 3
     - Clock tree: BUFx12_ASAP7_75t_L as the root buffer
     - 949 buffers, latency 256.3 to 282.9 ps, 589 BUFx12 behind the gates
       in place of the BUFx24. Taken to the end; see below. Kept.
   * - 4
     - Clock tree: BUFx6f_ASAP7_75t_L as the root buffer
     - 1,607 buffers, latency 319.7 to 334.2 ps, and the setup miss before
       repair at -228.5 ps. Stopped after the tree stage.

The third trial is the release's layout from commit 9f71875
(``flow/backend.tcl`` sets ``clock_root_buffer``), and ``make final`` in the
working checkout rebuilt it byte for byte (routed DEF ``78773a09...``). The
flow's reports, with the router's extraction, and sign-off's power check alone
on that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - setup at SS / hold at FF, flow's final report (ps)
     - +70.9 / +9.9
     - +58.0 / +12.2
   * - cells / hold cells / cell area (um2)
     - 53,977 / 2,733 / 10,032.4
     - 54,146 / 2,756 / 9,911.0
   * - ``core_clk`` mean insertion at SS / skew (ps)
     - 258.1 / 26.9
     - 256.2 / 27.5
   * - power under the workload (mW)
     - 86.598
     - 85.687
   * - clock / sequential / combinational power (mW)
     - 7.15 / 8.30 / 8.19
     - 6.23 / 8.29 / 8.21
   * - clock tree buffers, by sign-off's instance power (mW)
     - 6.04
     - 5.16

The worst setup path at SS now runs from ``link_w_up`` to the enable of the
west link's unit clock gate. Its input delay counts from the clock arrival at a
register (the SDC's reference pin), while the gate stands near the tree's
root. Which part of the new tree took the 13 ps was not analysed. The
flat-timing aim of +50 ps at SS still holds. Sign-off's slack, electrical and
clocks checks alone (``--only slack,electrical,clocks``, 44 minutes) passed on
this layout with +57.1 ps of setup at SS and +12.1 ps of hold at FF, before the
whole sign-offs S23 and S24.

``scan_en``'s tree was rebuilt by the repairs as well. The final stage's
report:

.. code-block:: text

   scan_enable tree cells 556 levels 11 flop_pins 15134 gate_pins 1013
   scan_enable flop shift_slow setup pins 15134 timed 15134 longest_ps   556.4 slack_ps  5322.1 worst_slack_ps  5214.3
   scan_enable gate shift_slow setup pins  1013 timed  1013 longest_ps   556.3 slack_ps  5280.5 worst_slack_ps  5173.5
   scan_enable flop shift_fast hold  pins 15134 timed 15134 shortest_ps    47.5 slack_ps    15.7 worst_slack_ps    15.7
   scan_enable gate shift_fast hold  pins  1013 timed  1013 shortest_ps    85.7 slack_ps    92.1 worst_slack_ps    91.6

The picture is ``routed_r03.png``.
