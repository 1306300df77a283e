Runs
====

Each run that decided something has a record in this folder. Setup is the
worst slack at SS and hold the worst slack at FF, both in picoseconds and
on the stage's own parasitics (placement estimates, global routes or
extraction), with 5% OCV, 20 ps setup and 8 ps hold uncertainty. Area is
the standard-cell area without fill, and utilization counts cells, taps and
macros over the core. All runs used eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - R1
     - 2f1babf
     - placement
     - +8.7
     - 0
     - +12.9 (SS, ideal clocks)
     - 0
     -
     - 8,891, 64.2%
     - first_full_pass.rst
   * - R2
     - 2f1babf
     - clock tree, stopped on slew and pulse-width limits
     - +8.4
     - 0
     - +10.0
     -
     -
     - 9,576, 68.4%
     - first_full_pass.rst
   * - R3
     - 506a7ef
     - GDS
     - +15.3
     - 0
     - +8.2
     - 0
     - 0
     - 9,603, 68.5%
     - first_full_pass.rst
   * - R4
     - 506a7ef
     - whole sign-off of R3, SIGNOFF FAIL
     - +15.5
     - 0
     - +8.2
     -
     - 3 (deck)
     - 9,603
     - first_signoff.rst
   * - R5
     - 4d81700
     - GDS and views
     - +10.4
     - 0
     - +9.1
     - 0
     - 0
     - 9,429, 68.3%
     - second_pass.rst
   * - R6
     - 56d3858
     - whole sign-off from a clean checkout, SIGNOFF FAIL (gatesim)
     - +14.3 (sign-off +19.1)
     - 0
     - +8.8 (sign-off +8.2)
     - 0
     - 0
     - 9,459, 67.7%
     - release_signoff.rst
   * - R7
     - 7ed4900
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +14.3 (sign-off +19.1)
     - 0
     - +8.8 (sign-off +8.2)
     - 0
     - 0
     - 9,459, 67.7%
     - release_signoff.rst
   * - R8
     - c995533
     - whole sign-off from a clean checkout, SIGNOFF FAIL (parasitics,
       electrical; seven checks could not read the netlist)
     - +17.0 (sign-off +22.3)
     - 0
     - +9.0 (sign-off +8.3)
     - 0
     - 0
     - 9,132, 65.7%
     - release_1_0.rst
   * - R9
     - 43e5528
     - clock tree, stopped by the stage's setup check
     -
     -
     -
     -
     -
     -
     - release_1_0.rst
   * - R10
     - cbe9591
     - release run: whole sign-off from a clean checkout, SIGNOFF PASS,
       then the release bars
     - +13.1 (sign-off +18.3)
     - 0
     - +9.5 (sign-off +9.5)
     - 0
     - 0
     - 9,048, 65.2%
     - release_1_0.rst, hold_repair.rst, clock_tree.rst
   * - E1
     - working tree before 70ba3f6
     - first freeze ECO on R10's final layout, repair margin 3 ps, start
       cells free in repair; not signed off (frozen placement failed)
     - +4.0
     - 0
     - +10.1
     - 0
     - 0
     - 9,093, 65.4%
     - release_1_1.rst
   * - E2
     - 5839334
     - freeze ECO with start cells held, whole sign-off, SIGNOFF FAIL
       (port buffers)
     - +12.6
     - 0
     - +10.1
     - 0
     - 0
     - 9,093, 65.4%
     - release_1_1.rst
   * - E3
     - e6d0ceb
     - freeze ECO, port inputs behind their buffers, whole sign-off:
       every check passed but the record, not yet written
     - +10.6 (sign-off +17.7)
     - 0
     - +10.1 (sign-off +9.6)
     - 0
     - 0
     - 9,093, 65.4%
     - release_1_1.rst
   * - R11
     - fde82f9
     - release run of 1.0 and the freeze ECO from a clean checkout,
       SIGNOFF PASS for both, then the release bars of both
     - +10.6 (sign-off +17.7)
     - 0
     - +10.1 (sign-off +9.6)
     - 0
     - 0
     - 9,093, 65.4%
     - release_1_1.rst, release_1_0.rst
   * - P0
     - 447046d
     - ``pjc3``'s function checks, FAIL (13 bench runs, at most 12)
     -
     -
     -
     -
     -
     -
     - pjc3.rst
   * - P1
     - 447046d to a2b7284
     - ``pjc3`` from synthesis to GDS, its sign-off checks in parts (every
       check passed, the goals judged only with the bench) and own checks
       (first try FAIL on the idle power run, then passed)
     - +19.0 (sign-off +24.1)
     - 0
     - +5.7 (sign-off +8.6)
     - 0
     - 0
     - 7,756, 65.8%
     - pjc3.rst
   * - R12
     - 494d015
     - release run of 1.0, the freeze ECO and ``pjc3`` from a clean
       checkout, SIGNOFF PASS for all three, then the release bars of all
       three
     - +19.0 (sign-off +24.1)
     - 0
     - +5.7 (sign-off +8.6)
     - 0
     - 0
     - 7,756, 65.8%
     - release_1_2.rst, pjc3.rst
   * - G1
     - d8c65c9 (working tree)
     - ``pjc3_56g`` from synthesis at 640 ps to placement, SLVT barred at
       placement; one carry-save end failed
     - -14.8
     - -14.8
     - +12.7 (SS, ideal clocks)
     - 0
     -
     - 7,553, 64.3%
     - pjc3_56g.rst
   * - G2
     - d8c65c9 (working tree)
     - ``pjc3_56g`` to GDS with SLVT at placement; timing met, SLVT 25.8%
       over the cap; sign-off's timing checks passed (G2s)
     - +8.5 (sign-off +8.2)
     - 0
     - +6.6 (sign-off +5.6)
     - 0
     - 0
     - 7,821, 66.2%
     - pjc3_56g.rst
   * - G3
     - d8c65c9
     - ``pjc3_56g`` to GDS with the threshold-voltage recovery, SLVT
       13.2%; sign-off 28 passed, ``frozen`` a tool item (G3s)
     - +7.0 (sign-off +8.8)
     - 0
     - +6.6 (sign-off +6.5)
     - 0
     - 0
     - 7,821, 66.2%
     - pjc3_56g.rst
   * - R13
     - 1b2ec87
     - release run of 1.0, the freeze ECO, ``pjc3`` and ``pjc3_56g`` from a
       clean checkout on a new machine: SIGNOFF PASS for the first three,
       SIGNOFF OPEN for the grade (``frozen`` a tool item), then the release
       bars of all four; figures of the grade
     - +7.0 (sign-off +8.8)
     - 0
     - +6.6 (sign-off +6.5)
     - 0
     - 0
     - 7,821, 66.2%
     - release_1_3.rst, pjc3_56g.rst
   * - L1
     - 9f08e44 (working tree)
     - ``pjc3_lp`` with the first power patch, ``pjc3``'s settings, to the
       final stage; full 99.2% of ``pjc3``'s
     - +11.5
     - 0
     - +6.9
     - 0
     - 0
     - 7,729, 65.6%
     - pjc3_lp.rst
   * - L2
     - 9f08e44 (working tree)
     - L1 with a 60 ps clock edge, power recovery and the uncapped
       threshold-voltage recovery; full 97.5%, frozen 89.5%; the port
       registers' clock 35.6 ps late, so the edge aim was dropped
     - +5.9
     - 0
     - +10.2
     - 0
     - 0
     - 7,692, 65.3%
     - pjc3_lp.rst
   * - L3
     - d9b93cd (working tree)
     - second patch (operand copies), threshold-voltage recovery; full
       98.3%, frozen 75.0%; port registers' clock 15.3 ps early; sign-off
       goals FAIL on ``power_mw`` (L3s)
     - +3.9 (sign-off +9.4)
     - 0
     - +10.5 (sign-off +10.4)
     - 0
     - 0
     - 7,711, 65.5%
     - pjc3_lp.rst
   * - L4
     - d9b93cd
     - L3 with a clock root stage; arrival within 5 ps; full 98.1%, frozen
       74.8%; sign-off goals FAIL on ``power_mw`` 45.502 mW (L4s)
     - +6.1 (sign-off +11.1)
     - 0
     - +8.6 (sign-off +9.0)
     - 0
     - 0
     - 7,693, 65.3%
     - pjc3_lp.rst
   * - L5
     - cb966b6
     - L4 with LVT logic taken on to RVT after the SLVT recovery; full
       97.1%, frozen 74.2%
     - +6.1
     - 0
     - +8.6
     - 0
     - 0
     - 7,693, 65.3%
     - pjc3_lp.rst
   * - R14
     - 6f84ec1
     - release run of 1.0, the freeze ECO, ``pjc3``, ``pjc3_56g`` and
       ``pjc3_lp`` from a clean checkout: releases 1.0 to 1.3 equal to R13,
       SIGNOFF PASS for ``pjc``, ``pjc-freeze`` (run again alone) and
       ``pjc3``, SIGNOFF OPEN for the grade (tool item) and the revision
       (power goal); figures of the revision, equal to L5
     - +6.1 (sign-off +10.2)
     - 0
     - +8.6 (sign-off +9.0)
     - 0
     - 0
     - 7,693, 65.3%
     - release_1_4.rst, pjc3_lp.rst
   * - B1
     - c337e5c
     - ``pjc3_spare``: spares and a 45 ps reserve to the final stage and
       sign-off; the final stage stopped on 56 scan inputs fed by spares
       (exempted in d27e8d0); sign-off FAIL on equiv and constrained
     - +5.9 (sign-off +8.1)
     - 0
     - +9.6 (sign-off +8.3)
     - 0
     - 0
     - 7,869, 66.6%
     - pjc3_spare.rst
   * - B2
     - 4b8f688
     - spare clock gates open in their domain's reset; equivalence
       reference with the spare flip-flops; sign-off open only on its
       record; port registers' clock 17.5 ps late
     - +5.1 (sign-off +3.9)
     - 0
     - +5.3 (sign-off +5.4)
     - 0
     - 0
     - 7,883, 66.7%
     - pjc3_spare.rst
   * - B3
     - fcc6c33
     - B2 without the clock root buffer: port registers' clock -2.9 ps at
       SS, -4.3 ps at FF from ``pjc3``'s
     - +5.9
     - 0
     - +8.5
     - 0
     - 0
     - 7,882, 66.7%
     - pjc3_spare.rst
   * - M1
     - d27e8d0
     - ``pjc3_predoff``: the metal stage on B1; 27 spares, 61 nets, no
       router violation; the router's timer -12.8 ps on summer paths that
       no changed net touches (sign-off +6.6 ps)
     - -12.8 (sign-off +6.6)
     - -54.9
     - +9.6 (sign-off +8.9)
     - 0
     - 0
     - 7,869, 66.6%
     - pjc3_predoff.rst
   * - M3
     - fcc6c33
     - the metal stage on B3: a spare clock gate's reset branch, routed
       again, missed setup in capture
     - -6.6 (capture)
     - -20.0
     - +8.4
     - 0
     - 0
     - 7,882, 66.7%
     - pjc3_predoff.rst
   * - M4
     - 69c1187
     - the core's PRED_OFF on a spare whose reset branch keeps 40 ps; 27
       spares, 65 nets, every other net equal to the base's
     - +4.6 (sign-off +2.2)
     - 0
     - +8.5 (sign-off +7.7)
     - 0
     - 0
     - 7,882, 66.7%
     - pjc3_predoff.rst
   * - R15
     - 69c1187
     - release run of releases 1.0 to 1.5 from a clean checkout: releases
       1.0 to 1.4 equal to R14; SIGNOFF PASS for ``pjc``, ``pjc-freeze``,
       ``pjc3``, ``pjc3_spare`` and ``pjc3_predoff``, SIGNOFF OPEN for the
       grade and the revision as released; the base equal to B3, the
       change to M4
     - base +5.9 (sign-off +2.4), change sign-off +2.2
     - 0
     - +8.5 (sign-off +7.7)
     - 0
     - 0
     - 7,882, 66.7%
     - release_1_5.rst, pjc3_spare.rst, pjc3_predoff.rst
   * - C0
     - 5c27a54
     - ``pjc3_compact``: ``pjc3_lp``'s netlist in the 290-row outline
       without spares, placed, globally routed and finished
     - +5.4 (placement +12.6)
     - 0
     - +9.2
     - 0
     - 0
     - 7,748, 74.1%
     - pjc3_compact.rst
   * - C1
     - b16e7b7
     - placement with spares and region gates at a density of 0.84,
       stopped on setup in engine 0's carry-save adder
     - -33.3 (placement)
     - -78.9
     - +12.9 (SS, ideal clocks)
     -
     -
     - 7,678, 73.5%
     - pjc3_compact.rst
   * - C2
     - d9c7cfb
     - the base at a density of 0.78 to the final stage; sign-off passed
       every check but the record, which only a recording run writes
     - +5.6 (sign-off +9.5)
     - 0
     - +8.6 (sign-off +5.5)
     - 0
     - 0
     - 7,899, 75.3%
     - pjc3_compact.rst
   * - R16
     - 76ab53f
     - release run of releases 1.0 to 1.6 from a clean checkout: releases
       1.0 to 1.5 equal to R15; SIGNOFF PASS for ``pjc``, ``pjc-freeze``,
       ``pjc3``, ``pjc3_spare``, ``pjc3_predoff`` and ``pjc3_compact``,
       SIGNOFF OPEN for the grade and the revision as released; the
       compact base equal to C2
     - compact +5.6 (sign-off +9.5)
     - 0
     - +8.6 (sign-off +5.5)
     - 0
     - 0
     - 7,899, 75.3%
     - release_1_6.rst, pjc3_compact.rst
   * - T1
     - 57e1f3f (working tree)
     - the metal stage's routing with the touched nets' wiring given to
       the router, on a copy of R16's ``pjc3_spare`` with release 1.5's
       patch; dropped, the router tore up the kept wiring
     -
     -
     -
     -
     -
     - the base's
     - pjc3_compact_predoff.rst
   * - T2
     - 57e1f3f (working tree)
     - the kept-wiring mode on the same copy: 466 um of new wire, M5 and
       above unchanged, 8 dead ends by the layout tool's wiring check
     -
     -
     -
     - 0
     - 0
     - the base's
     - pjc3_compact_predoff.rst
   * - D1
     - 1395cc6
     - ``pjc3_compact_predoff``'s metal stage on the compact base, stopped
       in the region move on a bracket
     -
     -
     -
     -
     -
     - the base's
     - pjc3_compact_predoff.rst
   * - D2
     - 1395cc6 with the fix of 61f017b
     - the metal stage, stopped by the wiring comparison on one dead end
       past a tap
     -
     -
     -
     - 0
     - 0
     - the base's
     - pjc3_compact_predoff.rst
   * - D3
     - 2bbac39 with the fix of 61f017b
     - the metal stage with the trim to the final stage; sign-off passed
       every check but the record, which only a recording run writes
     - +5.7 (sign-off +9.5)
     - 0
     - sign-off +5.5
     - 0
     - 0
     - the base's (0 cells added, removed, moved or resized)
     - pjc3_compact_predoff.rst
   * - R17
     - c449433
     - release run of releases 1.0 to 1.7 from a clean checkout: releases
       1.0 to 1.6 equal to R16; SIGNOFF PASS for ``pjc``, ``pjc-freeze``,
       ``pjc3``, ``pjc3_spare``, ``pjc3_predoff`` (step run again),
       ``pjc3_compact`` and ``pjc3_compact_predoff``, SIGNOFF OPEN for the
       grade and the revision as released; the metal revision equal to D3
     - metal revision sign-off +9.5
     - 0
     - sign-off +5.5
     - 0
     - 0
     - the base's
     - release_1_7.rst, pjc3_compact_predoff.rst
   * - R18
     - dff5cd3
     - release run of releases 1.0 to 1.7 from a clean checkout on a new
       machine, no step failed: every sign-off figure equal to R17's
       (``runs/signoff.csv`` unchanged by its ``--record`` runs), the same
       verdicts; final DEF checksums recorded; ``--release`` PASS for
       ``pjc3_compact_predoff``
     - metal revision sign-off +9.5
     - 0
     - sign-off +5.5
     - 0
     - 0
     - the base's
     - release_1_7.rst
   * - R19
     - dac754c
     - release run of every level from the sources with the loops' fraction
       bits, eight lines: ran out of memory at ``pjc``'s tree; ``pjc3``'s
       pins moved with the new netlist, so its drop-ins failed the frozen
       comparison; the metal patch stopped on a generated name; SIGNOFF
       PASS ``pjc3`` (moved pins), OPEN ``pjc3_56g``; ``pjc3_predoff``
       PASS on its build with the remapped patch
     - ``pjc3`` sign-off +16 at the tree's repair (estimate)
     - 0
     -
     - 0
     -
     -
     - release_1_8.rst
   * - R20
     - 1f68edd
     - release run of releases 1.0 to 1.8 from a clean checkout, four lines:
       every level laid out again; SIGNOFF PASS for ``pjc``,
       ``pjc-freeze``, ``pjc3``, ``pjc3_spare``, ``pjc3_predoff``,
       ``pjc3_compact`` and ``pjc3_compact_predoff``, SIGNOFF OPEN for the
       grade and the revision as released; one failed step, ``pjc3_lp``'s
       drop-in arrival at FF (+11.2 ps against 10); the ``pjc3``
       derivatives' final DEFs equal R19's
     - metal revision sign-off +9.1 (every level in release_1_8.rst)
     - 0
     - sign-off +9.3
     - 0
     - 0
     - the base's
     - release_1_8.rst
   * - R21
     - 704cb1e to eeebdd8
     - development layouts of release 1.9 (the loops' dither word), every
       level, in the working build folder: all close but the two metal
       revisions (``pjc3_predoff`` -10.8 ps setup, ``pjc3_compact_predoff``
       4 metal rule violations); ``pjc3_lp`` trials R21a (taken) and R21b
       (release_1_9.rst); no sign-off
     - ``pjc3_lp`` +5.7 (every level in release_1_9.rst)
     - 0
     - +9.7
     - 0
     - not read
     - 66.5% at the final stage
     - release_1_9.rst
   * - R22
     - 1f0146c (reruns on 24e921f and 183a81e)
     - release run of release 1.9, every level to GDS and sign-off: seven
       PASS, ``pjc3_56g`` and ``pjc3_lp`` OPEN on pending rows; drop-ins of
       ``pjc3_56g``, ``pjc3_spare`` and ``pjc3_predoff`` and ``pjc3_compact``'s
       strip band fail (release_1_9.rst)
     - ``pjc3_compact_predoff`` +3.5, sign-off (every level in release_1_9.rst)
     - 0
     - +8.4
     - 0
     - 0
     - 8,240.8, 78.0% (``pjc3_compact_predoff``)
     - release_1_9.rst

The ECO runs E1 to E3 and R11 start from release 1.0's final database (R10's,
equal cell for cell to R11's own rebuild of release 1.0), and their figures
are those of the ECO's layout. ``pjc_freeze_final.png`` shows R11's ECO
layout.

The runs P0 and P1 and the release run R12 lay out ``pjc3`` from its own
synthesis in its own outline (pjc3.rst, release_1_2.rst); their figures are
``pjc3``'s. ``pjc3_final.png`` shows R12's layout of ``pjc3``.

The runs G1 to G3 lay out the speed grade ``pjc3_56g`` at 640 ps in
``pjc3``'s outline with ``pjc3``'s pins (pjc3_56g.rst); their figures are
the grade's. The release run R13 rebuilt the three earlier levels, equal
to a rebuild of R12's commit, and laid out the grade equal in every figure
to G3 (release_1_3.rst). ``pjc3_56g_final.png`` shows R13's layout of the
grade.

The runs L1 to L5 lay out the power revision ``pjc3_lp`` in ``pjc3``'s
outline with ``pjc3``'s pins (pjc3_lp.rst); their figures are the
revision's, and their power percentages are against ``pjc3``'s loads of
R13. The release run R14 rebuilt the four earlier levels equal to R13 and
laid out the revision equal to L5 (release_1_4.rst). ``pjc3_lp_final.png``
shows R14's layout of the revision.

The runs B1 to B3 lay out the spare-cell base ``pjc3_spare`` in ``pjc3``'s
outline with ``pjc3``'s pins (pjc3_spare.rst), and the runs M1 to M4 make
the metal-only change ``pjc3_predoff`` on a base's final database
(pjc3_predoff.rst; M2 ran on B2, and M0, a dry run during the change's
review, stopped on a name); their figures are those levels'. The release
run R15 rebuilt the five earlier levels equal to R14, the base equal to B3
and the change equal to M4 (release_1_5.rst). ``pjc3_spare_final.png``
shows R15's base with its spares in red, and ``pjc3_predoff_final.png``
the change with the spares that it took in yellow, both drawn by
``scripts/spare_picture.py`` (``make spare-pictures``).

The runs T1 and T2 try the metal stage's kept-wiring mode on a copy of
R16's ``pjc3_spare`` with release 1.5's patch, and D1 to D3 make the
metal revision ``pjc3_compact_predoff`` on the compact base's final
database as R16 built it (pjc3_compact_predoff.rst); their figures are the
revision's. The release run R17 rebuilt the eight earlier levels equal to
R16 and the revision equal to D3, and R18 repeated every sign-off figure
of R17 from the release commit (release_1_7.rst). ``pjc3_compact_predoff_final.png`` and
``pjc3_compact_predoff_change.png`` show the revision with the spares that
it took in yellow and its new wire segments in magenta, over the whole die
and over the change (``make compact-predoff-picture``); the two were drawn
again from R20's layout.

R19 and R20 lay out every level from the sources whose tone loops carry
fraction bits (release_1_8.rst); R19 showed the faults that its record
lists and was stopped, and R20 is the release run.

The engine count was set from the first synthesis of each count
(engine_counts.rst). ``pjc_place.png`` and ``pjc_final.png`` show the
placed and the final layout of R10; R10's placement equals R7's, since the
changes after R7 start at the clock tree. The scratch runs H1 to H7, from
R7's placement with the hold fixes, are recorded in hold_repair.rst. The pictures
are drawn by ``flow/picture.tcl`` from the DEF.
