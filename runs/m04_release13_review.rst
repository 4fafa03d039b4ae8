M04: review draws of mutants on the Release 1.3 RTL
===================================================

Runs M01 to M03 drew mutants at other seeds than the default on the Release
1.2 RTL. This run repeats that on the Release 1.3 RTL and bench, at commit
37290a6 plus the clock-tree change of 9f71875, which touches no RTL or bench
file: ``signoff run signoff/grysbok_rtr.toml --only mutants --seed N -j 3``,
each with its own ``--out``, 11 to 12 minutes each.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - seed 2
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 8 and 20 (all), 93 (control)
   * - seed 3
     - 29 of 30 (96.7%)
     - 19 of 20 (95.0%)
     - 22 (all), 109 (control)

Both pass the bars (85% and 70%). Each survivor, as sign-off names it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Outcome
   * - seed 2, 8
     - ``rtl/link_unit.v:252``: ``~rst_n`` inverted in the south link unit's
       ``clock_request``, which then requests the clock whenever the unit is
       out of reset
     - A unit clock kept requested, as the three survivors of the default
       draw. Planted by hand in a copy of the RTL (for ``PORT`` 2 alone),
       it fails ``make gates-idle`` ("u_gate_link_s enable is 1, 69 cycles
       after the last port event").
   * - seed 2, 20
     - ``rtl/rtr_clock_gate.v:10``: pin ``ENA`` of the local unit's gate cell
       stuck at 1
     - Planted by hand (a parameter that holds the local gate's ``ENA`` at
       1), it passed ``make gates-idle``, which read the wrapper's
       ``enable`` port. The check now reads each gate cell's ``ENA`` and
       ``SE`` pins (commit e41d638), and the same copy fails it ("u_gate_local
       enable is 1, 99 cycles after the last port event"). The unmutated RTL
       passes it, and ``make gates-idle-fails`` still fails as it must.
   * - seed 2, 93
     - ``rtl/link_unit.v:63``: the east link's ``link_up_q`` cleared by the
       synchronizer's second stage stuck at 1
     - The survivor of M01 to M03: ``link_up_q`` falls one cycle earlier in a
       core reset, which the interface specification leaves open.
   * - seed 3, 22
     - ``rtl/rtr_sram_256x64.v:12``: the write enable of reorder bank 1 held
       at 1 at the lower macro
     - The survivor of M01 to M03: equivalent only because the memory model
       returns the old word on a write cycle.
   * - seed 3, 109
     - ``rtl/switch_alloc.v:188``: ``input_granted[1]`` stuck at 1 in
       ``channel_moves[3]`` (the east input's channel 1), so the channel
       counts as moving whenever the input picks it
     - Equivalent at the ports, by reading the RTL: ``channel_moves`` writes
       only ``vc_active`` and ``vc_output``, which are read only while the
       channel's first flit is not a head. A picked channel that holds a body
       or tail flit requests the output that it owns, which no head may
       request, so it is always granted. A picked head that loses its
       output leaves the two registers written, but they are written again
       in the cycle in which that head is granted, and the input buffer
       lets a flit go only on a grant. No test can tell it apart.

The other survivors of M01 to M03 (the nack's end term, the orphan flit)
were not drawn at these seeds. Seed 4 was not drawn.
