E03: sign-off's equivalence check of the ECO, tried again, and why it stops
===========================================================================

Sign-off's ``equiv`` check of the ECO configuration is the one check that
keeps Release 1.2 from SIGNOFF PASS (runs E02 and S12). It compares the routed
ECO netlist, register by register, with ``files.synth``, the synthesis of the
patched RTL. Its solver stopped with the same 4,934 of 15,131 registers
undecided at ``patience = 4``, 6 and 12, and found none different. This run
tried the check again with the sign-off command as installed (1.6d), and
measured what sets those registers apart.

The check, run again
--------------------

``signoff run signoff/grysbok_rtr_host_event.toml --only equiv -j 4 --out
build/signoff/eco_equiv_retry`` ran in the working checkout at commit 64da07b,
on the layout of S12, with ``patience = 6`` as configured, while other runs
shared the machine:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 5453 s
           error registers: 4934 of 15131 registers' next states are undecided: u_ib_e.count[0], ...
           note: compared only with scan_en = 0

It ended as before: the same 4,934 registers undecided (the list of points
equals that of S12 line for line) and none found different, after 91 minutes.
The row in ``signoff/pending`` turned the verdict to OPEN.

The cones of the undecided registers
------------------------------------

``make eco-cones`` (``scripts/cone_compare.py``) takes each register that two
netlists share by name and collects the inner points of its next-state cone:
the nets behind its D pin and behind the enable of the nearest clock gate on
its clock. Each point is known by its support, the set of registers and ports
that it reads. A buffer, an inverter or a resized cell keeps a support, so a
netlist and its routed copy share nearly every point, while an XOR tree that
another synthesis associates differently has points with no partner. A
register's share is the fraction of points, over both cones, that the two
netlists have in common. The script also counts the XOR-class cells (XOR2,
XNOR2 and full and half adders) in the routed cone. It read the list of
undecided registers of S12, which equals those of the run at ``patience = 12``
and of the run above (``make eco-cones ECO_EQUIV_POINTS=`` that list, 10
minutes). The reports are in ``build/eco/host_event/checks/cones/``.

Three syntheses were compared with the routed ECO netlist:

- Release 1.1's synthesis, which the layout grew from,
- the patched copy's synthesis (``files.synth``),
- a probe (``make eco-synth-probe``): the patched copy with the released
  ``link_unit.v``, synthesized with the same script and settings, to see
  whether the link unit's change alone moves the structure of the logic it
  leaves unchanged.

.. list-table:: Median share of the 4,934 undecided and 10,192 decided registers
   :header-rows: 1

   * - Compared with the routed ECO netlist
     - Undecided (least)
     - Decided
   * - Release 1.1's synthesis
     - 0.987 (0.912)
     - 0.974
   * - patched synthesis (``files.synth``)
     - 0.392 (0.346)
     - 0.667
   * - probe, released link unit
     - 0.387 (0.343)
     - 0.667

Every undecided register lies in a link unit (622 of them: the counters, the
transmit CRC, timers and open sequence numbers) or in one of the four link
input buffers (4,312: slots, routes and counts). Their cones hold a median of
298 to 326 XOR-class cells, the receive and transmit CRC trees, reached
through the slots' and counters' clock-gate enables. The decided registers of
the link units have none in that cone, and the local input buffer, whose
share with the patched synthesis is as low (0.341) but whose cones hold 5,
was decided in full.

So the synthesis of the patched copy rebuilt the CRC trees with another
association. Only about 40% of their inner points have a partner in the
layout, and the solver must then prove parities over different subsets of the
same 144 inputs. Its time does not help. The same registers stayed undecided
at ``patience = 4``, 6 and 12. The probe shows that the trees move even when
the link unit is not changed at all. The change in the register block, the
local port and the reorder unit is enough, because the whole design is
synthesized flat. No other coding of the patch can therefore keep them, and
the release's synthesis script and settings must stand for ``files.synth``.

The check stays open in ``signoff/pending`` as a limit of the command. ``make
eco-lec-final`` proves the routed ECO netlist equal to the patched RTL in
full, with scan held off.

Sign-off's ``rtl`` check compares the same routed netlist with the patched
RTL. It passes, but rests on 20,000 random cycles for 4,977 of its 47,108
compare points, the same CRC cones among them (its note in S12). Release
1.1's ``rtl`` check rests on random cycles for 16,012 points in the same way.

Checks of the script
--------------------

``scripts/cone_compare.py`` stops with an error on a line of the points list
that it can't parse, and on netlists that share no register. Given a list with
a stray line, it stopped with ``cone_compare: unparsed line``. The comparison
of Release 1.1's synthesis with its routed copy (share 0.974 to 0.987) is its
own control.
