S12: make signoff from a clean checkout, Release 1.1 and Release 1.2
====================================================================

Commit 0abf46a was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` was run there with an empty ``HOME`` and no
``build/`` folder, at the default thread counts (4 for each tool, 8 for the
sign-off command). It built Release 1.1 (synthesis and layout to GDS in 9
minutes, views 1 minute), then ran the functional ECO on that database (5
minutes), the Release 1.1 own checks and sign-off with ``--record`` (about 60
minutes), the hold cell census and hand-off package, then the ECO's own checks
(6 minutes) and the ECO configuration's sign-off with ``--record`` (about 100
minutes, most of it the equivalence check's solver). S13 and other runs shared
the machine. It exited 2, because the ECO configuration's sign-off failed its
equivalence check and its hand-off check then found that verdict.

Both routed DEFs are equal, byte for byte, to those of the working checkout
(run E02): the flow repeats exactly at a fixed thread count.

Own checks
----------

.. code-block:: text

   Release 1.1, signoff/grysbok_rtr.toml on build/pnr:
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
       signoff                  PASS
       hold-census              PASS
       handoff                  PASS
   Release 1.2, signoff/grysbok_rtr_host_event.toml on build/eco/host_event/pnr:
       eco-scan-chains          PASS
       eco-check-scan           PASS
       eco-lec-final            PASS
       eco-bump-sources-check   PASS
       eco-macro-report         PASS
       eco-slvt-share           PASS
       eco-views                PASS
       eco-views-check          PASS
       eco-four-state           PASS
       eco-gates-idle           PASS
       eco-scan-shift           PASS
       eco-latency-rtl          PASS
       eco-latency-routed       PASS
       eco-idle-power           PASS

Release 1.1
-----------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  slack        36 of 36 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 2522 s
   PASS  sdc          21 of 21 items passed, 3294 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS grysbok_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the same 22 figures to ``runs/signoff.csv`` as S10 did.

Release 1.2
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 321 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  rtl          7 of 7 items passed, 2296 s
   PASS  mutants      2 of 2 items passed, 2775 s
   ERROR equiv        5 of 6 items passed
           error registers: 4934 of 15131 registers' next states are undecided: u_ib_e.count[0], ...
   SIGNOFF FAIL grysbok_rtr_host_event (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
       signoff                  FAIL
       handoff                  FAIL

Every check of the ECO configuration passed but ``equiv``, the goals
among them (``cells_added`` 75, ``nets_rerouted`` 187, cell area 9,971.1 um2,
``power_mw`` 86.34). The figures equal those of run E02. ``equiv`` compares
the ECO layout with the synthesis of the patched RTL. Its solver's first pass
(27 minutes alone in E02) leaves 4,934 registers, and its second pass, given
60 minutes by ``patience = 6``, decided none of them: a run at ``patience = 4``
in E02 left the same 4,934. No register was found different. ``make
eco-lec-final`` proves the same routed netlist equal to the patched RTL in 108
s, and sign-off's ``rtl`` check of it passes, resting on 20,000 random
cycles for 4,977 of its 47,108 points (its note). The check is listed in
``signoff/pending`` as a limit of the command. With that row the ECO
configuration's verdict is OPEN, and its release run (``--release``), which
allows nothing open, was not made.

``--record`` wrote 22 figures of each configuration to ``runs/signoff.csv``,
and the release configuration's equal those of S10.

