S02: first whole sign-off of the routed layout
==============================================

``signoff run signoff/grysbok_rtr.toml -j 10`` was run on the routed layout of
commit 5173cb9 (the R01 stages again, after the SRAM clock buffers were named
apart from their nets), with the configuration of that commit. The session ended
before the run did, so the checks below are those that had reported. The
configuration's allowance for reserved and overwritten inputs came one commit
later, and ``--only structure`` was run again with it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench (12 runs), coverage
     - pass (coverage: 90% of lines and branches reached)
   * - equiv, rtl, crossings
     - pass
   * - structure
     - failed on 34 unread inputs (``ahb_htrans[0]``, ``ahb_hwdata[31:13]``,
       ``loc_in_flit[125:112]``), which the specification reserves or
       overwrites. Passes 7 of 7 with the ``[[allow]]`` entries that followed.
   * - placement, macros, grid, routing
     - pass (no open, short or router rule violation)
   * - corners, parasitics, slack, electrical
     - pass, both modes, SS, TT and FF (setup +66.5 ps, hold +2.9 ps)
   * - power, ir
     - pass, static drop 1.10% and 1.06% on the two rails (limit 3%)
   * - gatesim
     - pass, 24 of 24 (synthesized and final netlists)
   * - drc
     - fail: rule M6.W.2 (maximum vertical width of M6, 640 nm), 359 markers
       in the windows that the deck ran, along y = 93.66 um, which stock blocks
       do not break
   * - mutants, clocks, sdc, constrained, exceptions, goals, faults, record
     - not finished when the session ended

The drop figures use the sign-off command's default feed (every block pin of
each net on its highest layer), not the chip's bumps, so they are optimistic.
The M6 markers line up with one row of the power grid and are the next fault
to find. The macro timing and power rest on the typical-only SRAM model and are
estimates.
