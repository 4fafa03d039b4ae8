L01: scan order on the clock tree, and the hold margins
=======================================================

Each attempt below was built from the same synthesis and floorplan through
the whole flow (``make final``, 4 threads), to separate what the chain order
and the measured margins each recover (run H01), and then what the order costs
in power. Figures are the flow's own unless marked: cells, area and hold cells
from its stage reports, hold at FF and setup at SS from the post-route ECO,
which extracts as sign-off does. Scan hold cells are from the hold cell census
(``make hold-census``). Standard-cell power under the workload at TT is the
project's own measurement (``make idle-power``, macros excluded; Release 1.0's
layout, rebuilt at commit 04fa7b5 for this comparison, gives 26.774 mW there).
``power_mw`` is the sign-off figure, which adds 3.0 mW for each macro.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Chains
     - Margins (ps): tree, global, detailed route
     - Cells after layout / hold cells / on scan inputs
     - Lock-up latches
     - Cell area (um2)
     - ECO: hold at FF, setup at SS (ps)
     - Standard-cell power, own workload (mW)
     - Outcome
   * - Release 1.0 (S08)
     - stitched by location
     - 16, 12, 14
     - 62,657 / 11,555 / 9,192
     - none
     - 10,537.1
     - +12.0, +68.4 (sign-off)
     - 26.774; ``power_mw`` 86.41
     - the baseline
   * - A: order alone
     - ordered on the tree by clock gate, parent buffer, leaf net and flop,
       each by falling arrival
     - 16, 12, 14
     - 55,204 / 3,403 / 1,264
     - 460
     - 10,132.6
     - +11.9, +67.4
     - not measured
     - a step: it met the cell targets; its scan output tail had the fault
       found in C0, and it was not checked for function
   * - A, rebuilt with the tail fixed
     - as A
     - 16, 12, 14
     - cells not kept / 3,376 / not counted
     - 460
     - 10,138.1
     - +12.1, +43.7
     - not measured
     - missed setup at SS (+43.7 against +50 on the ECO's extraction)
   * - B: margins alone
     - stitched by location
     - 13, 12, 12
     - 61,931 / 10,732 / not counted
     - none
     - 10,476.8
     - +11.8, +85.8
     - abandoned: the ECO stage failed its own check (3.8 ps of setup lost at
       SS, limit 3 ps), and the cells missed 56,500 by far
   * - C0: both
     - as A
     - 13, 12, 12
     - 53,377 / 1,979 / 66
     - 254
     - 10,015.4
     - +11.0, +61.9
     - not measured
     - failed: the order moved an inverter that repair had shared between
       chain 14's scan output and functional loads (NACK count of link n);
       the routed netlist's idle run failed, its equivalence stayed unproved,
       and sign-off's gate-level runs failed 8 of 24. Fixed at commit b385944
   * - C1: C0 with the tail fixed
     - as A
     - 13, 12, 12
     - 53,393 / 1,998 / not counted
     - 254
     - 10,001.0
     - +11.8, +63.6
     - 26.929
     - missed the power goal: 155 uW above Release 1.0. Scan wire 86.8 mm
   * - C2: places within a leaf net, a latch at every crossing that misses
     - as A, but the flops of a leaf net by place (nearest next)
     - 13, 12, 12
     - 53,838 / 1,968 / not counted
     - 437
     - 10,072.5
     - +11.8, +83.8
     - not measured (its build was overwritten)
     - superseded by C3: 437 latches, each with a clock pin that switches
       every cycle
   * - C3: latches only onto later leaf nets
     - as C2
     - 13, 12, 12
     - 53,897 / 2,563 / 440
     - 19
     - 9,987.9
     - +11.9, +73.0
     - 26.776; ``power_mw`` 86.41 (clean-checkout sign-off)
     - failed the power goal alone: sign-off passed every other check
       (setup +73.9 ps, hold +12.2 ps), at commit 06f8ade
   * - D: C3 with power recovery after the tree
     - as C2
     - 13, 12, 12
     - 53,884 / 2,549 / not counted
     - 19
     - 9,987.1
     - +10.5, +70.7
     - 26.774
     - rejected: no power gained, and 1.4 ps of hold at FF lost
   * - E0: leaf nets by arrival alone
     - flops grouped by leaf net only; leaf nets by falling mean arrival,
       flops within a leaf net by place
     - 13, 12, 12
     - 53,556 / 2,620 / 451
     - 0
     - 9,963.4
     - +11.9, +58.4
     - 26.690; ``power_mw`` 86.33 (trial; 86.33 again in the clean-checkout
       sign-off)
     - the release layout (runs S10, S11)
   * - E3: E0 with a 3 ps arrival window
     - leaf nets within 3 ps of the latest left follow their places
     - 13, 12, 12
     - 53,766 / 2,837 / not counted
     - 0
     - 9,990.8
     - +12.0, +84.3
     - 26.618; ``power_mw`` 86.27 (trial)
     - not taken: a hop may capture up to 3 ps later than it launches

What each step showed
---------------------

Order alone (A) recovers 7,928 of the 9,192 scan hold cells: after ordering,
the 1,264 left pad hops on one leaf net whose own budget is under 16 ps (the
census of A's ordered chains, ``make scan-hops HOPS_STAGE=6_scan_order
HOPS_MARGIN=16`` in its build, puts 1,205 of its 1,215 hops under 16 ps on one
leaf net, and 888 of them under 16 ps even at zero skew). The margin alone (B)
recovers little, because most stitched hops miss by their skew, not by the
margin. Both together (C0 to E0) leave under 500 hold cells on scan inputs;
the port registers fall from 2,070 hold cells to between 1,549 (C0) and 1,802
(E0) under the lower margins.

The first orders cost power. C1's chains were ordered by arrival even within
a leaf net, and their hops measured 86.8 mm against 39.8 mm as stitched; C3
ordered each leaf net's flops by place and measured 55.5 mm
(``make scan-hops HOPS_STAGE=6_scan_order``). Every hop is also a functional
net, the launching flop's QN. Instance by instance against the rebuilt
Release 1.0 layout, on the project's workload, C3 saved 0.189 mW in hold cells
but spent 0.163 mW more in buffers that timing repair put on nets (321 more,
208 of them behind a flop's QN) and 0.035 mW more in the flops' own switching:
26.776 mW in all, 2 uW above Release 1.0, and sign-off's ``power_mw`` read
86.41 again. Of C3's hops, those over 20 um carried a repair buffer on the
launching flop's QN in 47% (20 to 40 um) and 78% (over 40 um) of cases,
against 8% under 5 um.

C3 grouped the flops by clock gate, then by the buffer above their leaf net,
then by leaf net, ordering each level by its mean arrival. A gate's mean is
not each of its leaf nets' mean, so 19 hops still passed onto a later leaf
net and missed the margin, and took lock-up latches. E0 orders the leaf nets
themselves by falling mean arrival: no hop passes onto a later leaf net, and
no latch is needed. Its hops measure 56.9 mm, both by ``make scan-hops`` at
the scan order stage and by the stage's own sum of distances between flop
centres (C3: 55.5 mm), and its repair put 307 fewer buffers on nets than C3's
did. The window of E3 shortens the hops (41.3 mm by flop centres) at the cost
of 251 more hops that miss the margin after the tree, and breaks the rule that
no hop captures on a later clock than it launches; it was measured and not
taken. Power recovery (D) changed nothing measurable, and was dropped.

Hops per leaf net and crossings, E0 (``reports/scan_order.rpt``):

.. code-block:: text

   leaf nets 1149, hops between leaf nets 1146
   onto a later leaf net and missing 13 ps: 0 (lock-up latches 0)
   onto an earlier leaf net and missing 13 ps: 429 (left to hold repair)

Hold cells against lock-up latches, on the project's workload at TT, instance
by instance: a hold cell on a scan input draws 0.025 uW on average (486 in
C3, 496 in E0), a lock-up latch 0.342 uW (C3's 19), and a hold cell elsewhere
0.17 uW. A scan hop's hold cell switches only with the launching flop's data,
while a latch's clock pin switches every cycle.
