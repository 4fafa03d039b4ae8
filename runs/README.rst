Runs
====

Each run that decided something has a record beside this table. Timing is
setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, hold at the fast corner. Figures that involve the SRAM macros rest
on their typical-only model and are estimates.

``signoff.csv`` holds the main figures of the last sign-off run with
``--record``. The sign-off command writes it, and its record check compares
every later run with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S01
     - ``BUF_DEPTH`` 2, 3 and 4
     - synthesis
     - -42 (ideal, before repair)
     - not read
     - not run
     - not run
     - not run
     - 6,841 / 7,324 / 7,873
     - ``s01_buffer_depth.rst``
   * - B01
     - RTL of commit 08ab469, ``BUF_DEPTH`` 2 and 3
     - simulation only: link stream rate against the round trip
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``b01_depth2_round_trip.rst``
   * - P01
     - ``BUF_DEPTH`` 3, 42,990 cells
     - global and detailed placement, both replay arrangements
     - +87.3 (set back), +84.5 (flush)
     - 0
     - not run
     - 1 (set back), 7 (flush)
     - not run
     - 8,656
     - ``p01_replay_arrangement.rst``
   * - P02
     - ``BUF_DEPTH`` 4, 45,929 cells, commit a984925
     - placement in a clean checkout (CI)
     - +114.5
     - 0
     - not run
     - not run
     - not run
     - 9,573
     - ``p02_ci_placement.rst``
   * - R01
     - ``BUF_DEPTH`` 4, 45,929 cells
     - detailed route, GDS, partial sign-off (placement, routing, slack, electrical)
     - +66.5 (sign-off, extracted)
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 10,031
     - ``r01_first_route.rst``
   * - S02
     - ``BUF_DEPTH`` 4, 45,929 cells, commit 5173cb9
     - whole sign-off, unfinished
     - +66.5 (sign-off, extracted)
     - 0
     - +2.9 (FF)
     - 0
     - 359 (M6.W.2)
     - 10,031
     - ``s02_first_signoff.rst``
   * - S03
     - ``BUF_DEPTH`` 4, 45,929 cells, M8 straps 0.6 um, commit 078bf01
     - whole sign-off with the bump feed, and the own checks
     - +64.2 (sign-off, extracted)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,035
     - ``s03_signoff.rst``
   * - S04
     - the S03 layout, commit d2dc22f (bench of e4bf15f for the mutants)
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +64.2 (sign-off, extracted)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,035
     - ``s04_record.rst``
   * - S05
     - commit 595875a, a clean checkout
     - ``make signoff``: own checks and whole sign-off, SIGNOFF PASS
     - +64.2 (sign-off, extracted)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,035
     - ``s05_clean_signoff.rst``
   * - S06
     - commit 7e79c60, the S05 layout
     - whole sign-off with ``--release``: SIGNOFF PASS
     - +64.2 (sign-off, extracted)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 10,035
     - ``s06_release.rst``
   * - E01
     - the S05 layout, then the flow of commit 6a48ab3
     - post-route ECO; ``signoff run --only slack``
     - +68.4 (sign-off, extracted)
     - 0
     - +12.0 (FF, both modes)
     - 0
     - 0
     - 10,537
     - ``e01_post_route_eco.rst``
   * - G01
     - commit 771a39c, M8 straps at 3 um, M9 straps 1.9 um
     - layout to GDS; ``signoff run --only ir,slack`` and the two other bump maps
     - +68.4 (sign-off, extracted)
     - 0
     - +12.0 (FF, both modes)
     - 0
     - 0
     - 10,537
     - ``g01_grid_bump_map.rst``
   * - S07
     - commit baefb7e, a clean checkout
     - ``make signoff`` with ``--record``: SIGNOFF FAIL on one slew at SS
     - +68.4 (sign-off, extracted)
     - 0
     - +12.0 (FF, both modes)
     - 0
     - 0
     - 10,537
     - ``s07_clean_signoff_slew.rst``
   * - S08
     - commit 04fa7b5, a clean checkout
     - ``make signoff`` with ``--record``: SIGNOFF PASS, Release 1.0
     - +68.4 (sign-off, extracted)
     - 0
     - +12.0 (FF, both modes)
     - 0
     - 0
     - 10,537
     - ``s08_release_signoff.rst``
   * - S09
     - commit 04fa7b5, the S08 layout
     - whole sign-off with ``--release``: SIGNOFF PASS, Release 1.0
     - +68.4 (sign-off, extracted)
     - 0
     - +12.0 (FF, both modes)
     - 0
     - 0
     - 10,537
     - ``s09_release.rst``
   * - H01
     - commit 04fa7b5's layout (S08), by the Release 1.1 flow's census tools
     - scan hop census on the clock tree before repair, hold loss of each
       stage against the ECO's extraction
     - not read
     - not read
     - -24.4 on scan hops before repair (FF, shift)
     - not run
     - not run
     - 10,537
     - ``h01_scan_hops_hold_loss.rst``
   * - L01
     - attempts A to E3 of the scan order and the hold margins
     - whole layout of each, own power check; sign-off of C3 (commit 06f8ade,
       failed the power goal alone)
     - +43.7 to +85.8 (ECO, SS); +73.9 (C3, sign-off)
     - 0
     - +10.5 to +12.1 (ECO, FF)
     - 0
     - 0
     - 9,963 to 10,477
     - ``l01_scan_order.rst``
   * - S10
     - commit bd22d9f, a clean checkout
     - ``make signoff`` with ``--record``: SIGNOFF PASS, Release 1.1
     - +67.1 (sign-off, extracted)
     - 0
     - +11.7 (FF, both modes)
     - 0
     - 0
     - 9,963
     - ``s10_release_signoff.rst``
   * - S11
     - commit bd22d9f, the S10 layout
     - whole sign-off with ``--release``: SIGNOFF PASS, Release 1.1
     - +67.1 (sign-off, extracted)
     - 0
     - +11.7 (FF, both modes)
     - 0
     - 0
     - 9,963
     - ``s11_release.rst``
   * - E02
     - commits b86c9c2 to 0abf46a, the Release 1.2 functional ECO on the
       Release 1.1 layout
     - attempts A to H of the gate changes, their places and their proofs;
       whole sign-off of the ECO configuration (failed only the equivalence
       check, stopped undecided, and the record, which had no row)
     - +16.2 to +58.4 (ECO, SS); +67.0 (sign-off)
     - 0
     - +9.3 to +12.1 (ECO, FF); +12.1 (sign-off)
     - 0
     - 0
     - 9,971
     - ``e02_host_event_eco.rst``
   * - S13
     - commit 0abf46a, the Release 1.1 layout (equal to S10's)
     - whole sign-off of the release configuration with ``--release``:
       SIGNOFF PASS, Release 1.1 beside Release 1.2
     - +67.1 (sign-off, extracted)
     - 0
     - +11.7 (FF, both modes)
     - 0
     - 0
     - 9,963
     - ``s13_release.rst``
   * - S12
     - commit 0abf46a, a clean checkout
     - ``make signoff`` with ``--record``, both configurations: Release 1.1
       SIGNOFF PASS; Release 1.2 every check but ``equiv``, which stopped
       undecided (SIGNOFF FAIL, OPEN with the pending row)
     - +67.1 (1.1) and +67.0 (1.2), sign-off
     - 0
     - +11.7 (1.1) and +12.1 (1.2), FF, both modes
     - 0
     - 0
     - 9,963 and 9,971
     - ``s12_release12_signoff.rst``
   * - E03
     - commit 64da07b, the Release 1.2 layout (equal to S12's)
     - sign-off's ``equiv`` alone on the ECO configuration, tried again (the
       same 4,934 registers undecided after 91 minutes, OPEN); the registers'
       cones against three syntheses (``make eco-cones``)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``e03_equiv_cones.rst``
   * - M01
     - commits 7dfb077 and dab7650, the patched RTL
     - review draws of sign-off's mutant check (seeds 2 to 4, and 2 for the
       release configuration): 66.7% to 83.3% caught before the new bench
       cases, 90.0% to 93.3% after
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``m01_mutant_review.rst``
   * - S14
     - commit dab7650, the Release 1.2 layout (equal to S12's)
     - whole sign-off of the ECO configuration with the new bench cases:
       SIGNOFF OPEN, every check but ``equiv``
     - +67.0 (sign-off, extracted)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 9,971
     - ``s14_eco_bench_signoff.rst``
   * - M02
     - commit b22b569, the patched RTL
     - cases for the survivors and weaknesses that M01 left; review draws of
       sign-off's mutant check (seeds 2 to 4): 90.0% to 96.7% caught
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``m02_bench_review.rst``
   * - S15
     - commit b22b569, the Release 1.2 layout (equal to S12's)
     - whole sign-off of the ECO configuration with the cases of M02:
       SIGNOFF OPEN, every check but ``equiv``, which stays undecided on the
       same registers
     - +67.0 (sign-off, extracted)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 9,971
     - ``s15_eco_bench_signoff.rst``
   * - S16
     - commit b22b569, clean checkout, both layouts equal to S15's byte for
       byte
     - ``make signoff`` with ``--record``: Release 1.1 SIGNOFF PASS, Release
       1.2 SIGNOFF OPEN on ``equiv`` alone, ECO hand-off check failed on that
       verdict
     - +67.0 (sign-off, extracted)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 9,963 / 9,971
     - ``s16_clean_signoff.rst``
   * - E05
     - commit 0eae03a, both layouts rebuilt from an empty build folder on a
       new machine
     - sign-off's ``equiv`` alone on the ECO configuration, tried again with
       the command reinstalled: the same 4,934 registers undecided after 76
       minutes, OPEN
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``e05_equiv_retry.rst``
   * - M03
     - commits ef166eb and d6d8c1a, the patched RTL
     - cases for the orphan flit, a bad-CRC word before the configuration, a
       core reset's clear of saturated counters and a wider held-tail sweep;
       review draws of sign-off's mutant check (seeds 2 to 4): 93.3% to 100%
       caught
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``m03_bench_gaps.rst``
   * - S17
     - commit d6d8c1a, the Release 1.2 layout of E05
     - whole sign-off of the ECO configuration with the cases of M03, with
       ``--record``: SIGNOFF OPEN, every check but ``equiv``, which stays
       undecided on the same registers; the record file is unchanged
     - +67.0 (sign-off, extracted)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 9,971
     - ``s17_eco_bench_signoff.rst``
   * - S18
     - commit 21d3d9c, the Release 1.2 layout of E05
     - a case for an orphan flit into a full channel; sign-off's ``design``,
       ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the ECO
       configuration: all pass (PARTIAL)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``s18_orphan_full_channel.rst``
   * - S19
     - commit 98aa66e, the Release 1.2 layout of E05
     - the orphan flit in three channel layouts and ``HOST_ERRORS``
       saturated ahead of the clear and the core reset; sign-off's
       ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on
       the ECO configuration: all pass (PARTIAL)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``s19_orphan_layouts.rst``
   * - E06
     - commit 3873390, the layouts of E05
     - sign-off's ``equiv`` alone on the ECO configuration, tried again as
       every 'tool:' row is in a new session: the same 4,934
       registers undecided after 77 minutes, OPEN
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``e06_equiv_retry.rst``
   * - S20
     - commit 62b4ebf, clean checkout, both layouts equal to E05's byte for
       byte
     - ``make signoff`` with ``--record`` and the bench of S19: Release 1.1
       SIGNOFF PASS, Release 1.2 SIGNOFF OPEN on ``equiv`` alone, ECO
       hand-off check failed on that verdict; the record file is unchanged
     - +67.1 / +67.0 (sign-off, extracted)
     - 0
     - +11.7 / +12.1 (FF, both modes)
     - 0
     - 0
     - 9,963 / 9,971
     - ``s20_clean_signoff.rst``
   * - R02
     - Release 1.3 RTL (commit fd62da9), 45,832 cells at synthesis
     - new run from synthesis to GDS with ``scan_en`` timed in the shift
       mode, after two trial layouts (Release 1.2 RTL, and Release 1.3 RTL
       with ``scan_en`` held)
     - +70.9 (flow's report)
     - 0
     - +9.9 (flow), +11.5 (post-route ECO's check at FF)
     - 0
     - 0
     - 10,032
     - ``r02_release13_layout.rst``
   * - S21
     - commit 7377047, clean checkout, the layout of R02 byte for byte
     - ``make signoff`` with ``--record``: own checks and census passed,
       SIGNOFF OPEN on the rate goal alone, hand-off check failed on that
       verdict; power read low (77.53 mW) over the stretched workload run
     - +73.3 (sign-off, extracted)
     - 0
     - +11.6 (FF, both modes)
     - 0
     - 0
     - 10,032
     - ``s21_release13_signoff.rst``
   * - S22
     - commit a63cd7c, clean checkout, the layout of R02 byte for byte
     - ``make signoff`` with ``--record`` and the power's activity ending
       with the full-load part: SIGNOFF FAIL on two goals, the rate (0.800)
       and power (86.60 mW against 86.5); every other check, own check and
       the census passed
     - +73.3 (sign-off, extracted)
     - 0
     - +11.6 (FF, both modes)
     - 0
     - 0
     - 10,032
     - ``s22_release13_signoff.rst``

   * - R03
     - Release 1.3 RTL (commit 37290a6), the synthesis of R02
     - the power goal: sign-off's power check on R02, four trials from the
       stage that each changes (power recovery at global route, three clock
       tree buffers), the third kept (BUFx12 root buffer, commit 9f71875)
     - +58.0 (flow's report), +57.1 (sign-off, extracted)
     - 0
     - +12.2 (flow), +12.1 (sign-off, FF)
     - 0
     - 0
     - 9,911
     - ``r03_clock_root_buffer.rst``
   * - M04
     - commit 9f71875, the Release 1.3 RTL and bench
     - review draws of sign-off's mutant check (seeds 2 and 3): 93.3% and
       96.7% caught, 95.0% in control logic; the idle gate check reads the
       gate cells' pins (commit e41d638)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``m04_release13_review.rst``
   * - S23
     - commit 9f71875, clean checkout, the layout of R03 byte for byte
     - ``make signoff`` with ``--record`` while other runs loaded the machine:
       SIGNOFF FAIL on ``gatesim`` alone (the gate-level ``retry`` run timed
       out after 20 minutes), the rate goal open, power 85.69 mW
     - +57.1 (sign-off, extracted)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 9,911
     - ``s25_release13_signoff.rst``
   * - S24
     - commit e41d638, clean checkout, the layout of R03 byte for byte
     - ``make signoff`` with ``--record`` and nothing else running: SIGNOFF
       FAIL on ``gatesim`` alone, the ``retry`` run timed out again; every
       figure equal to S23's
     - +57.1 (sign-off, extracted)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 9,911
     - ``s25_release13_signoff.rst``
   * - S25
     - commit 2f11315, clean checkout, every time-out doubled
     - ``make signoff`` with ``--record`` (79 minutes): SIGNOFF OPEN, every
       check passed but the rate goal, which ``signoff/pending`` lists; every
       own check and the census passed; the hand-off check failed on the
       verdict, as designed
     - +57.1 (sign-off, extracted)
     - 0
     - +12.1 (FF, both modes)
     - 0
     - 0
     - 9,911
     - ``s25_release13_signoff.rst``
