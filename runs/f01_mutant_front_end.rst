F01: the mutant check's reading of the reorder unit
====================================================

The first ``signoff run --only lock,design,bench,mutants`` passed the bench
(all eleven runs) but stopped the mutant check before any mutant was drawn:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 109 s
           error run: with no mutant on, run test=smoke of grysbok_rtr_tb does
           not pass on the RTL as Yosys reads it: BENCH FAIL [cycle 864] output
           local: head of packet 70 inside packet 59

Nine of the eleven runs failed the same way on that reading, all at the local
output: packets of one source left out of order, and stored releases were cut
short.

Diagnosis
---------

The reorder unit's own unit testbench reproduced the failure once the unit was
read, flattened and written out by Yosys with the same passes as the mutant
check. Swapping in the Yosys reading of one submodule at a time pointed at
``reorder_context``, and a wrapper that ran both readings of that module side by
side showed the first difference at ``pick_last``, the tail position of the
picked packet. The tail positions were stored with a variable part-select write
(``last[2*complete_slot +: 2] <= complete_last``). The written-out Verilog forms
the write mask with a shift whose operand is two bits wide, and the simulator
evaluated it two bits wide, so only slot 0 was ever written. Which of the two is
right by the language standard was not settled here. Random stimulus on the
module alone never showed the difference, because it needs a completed packet
in a slot other than 0 followed by its release.

Fix
---

The four tail positions are now written and read through explicit slot
decodes. No other variable multi-bit part-select write is left in the RTL (a
search of ``rtl/`` found none). After the fix the Yosys reading passes the
reorder unit testbench, and all eleven bench runs pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Reading
     - Before
     - After
   * - RTL, eleven bench runs
     - 11 pass
     - 11 pass
   * - Yosys reading, eleven bench runs
     - 2 pass, 9 fail
     - see the mutant run that follows
   * - Yosys reading, reorder unit testbench
     - 21 errors
     - pass
