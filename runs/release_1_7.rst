Release 1.7: the compact base's metal revision pjc3_compact_predoff
===================================================================

Release 1.7 makes PRED_OFF on ``pjc3_compact``'s routed database in metal
only, as that base's first metal revision. ``pjc3_compact_predoff`` keeps
the macro name ``pjc3_compact`` in every view and is a drop-in for it:
every cell and the fill, the outline, pins and pin order, layers, the M8
and M9 grid and the 16 scan ports are the base's. The change's wiring is
held to M2 to M4 with vias V1 to V3 and their pads, so seven masks change
(M1 to M4, V1 to V3) where ``pjc3_predoff`` changed 13. It opens the two
spare regions whose flip-flops it takes, ``k02`` and ``r00``, on enables,
and leaves the other twelve closed. Releases 1.0 to 1.6 are rebuilt
unchanged beside it.

The level is signed off by ``signoff/pjc3_compact_predoff.toml`` against
the locked limits (``pjc3_compact``'s, die at most 13,103.2 um2). The
specification's and the interface description's sections on the revision
and the review's findings N1 to N3 and V1 to V6 give the design; the
integration notes have a section for it. pjc3_compact_predoff.rst holds
the M3 count along the crossing net's column, the test runs T1 and T2 of
the kept-wiring mode, the development runs D1 to D3, the change's spares,
nets and layers against the base, the enables, the own checks with the
checks seen to fail, and the power.

.. figure:: pjc3_compact_predoff_change.png

   The change on the compact base: the spares that it took (yellow),
   spares (red), region cells (green) and its new wire segments (magenta),
   x 66 to 110 um, y 0 to 50 um, run D3, whose final DEF R17 rebuilt byte
   for byte.

R17: the first release run
--------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit c449433
with an empty build folder, eight layout threads a line, alone on the
machine, with the tool versions of ``tools/README.rst``. Nine lines side by
side, the sign-off runs taking turns. The run started at 06:45 and ended at
08:22 UTC (97 minutes); every line finished, with the failed steps below.

The final DEFs of ``pjc``, the freeze ECO, ``pjc3``, ``pjc3_56g``,
``pjc3_lp``, ``pjc3_spare``, ``pjc3_predoff`` and ``pjc3_compact`` equal
R16's byte for byte (``cmp``). ``pjc3_compact_predoff``'s equals the
development run D3's.

Failed steps, and what was done:

- ``make pjc3_predoff-views``: the layout tool stopped with a bus error at
  the end of release 1.5's metal routing step, after it had written the
  routed copy (the same file as R16's, by its checksum). With no views,
  ``pjc3_predoff``'s sign-off failed its DRC and LVS checks. The line's
  next step rebuilt the stage without a fault and its final DEF equals
  R16's. The tool's crash is not understood; it did not come back.
- ``make pjc3_compact-layout-checks`` and the drop-in checks of
  ``pjc3_56g``, ``pjc3_lp``, ``pjc3_spare`` and ``pjc3_predoff``: the
  floorplan check's layers rule read every flow script and counted the
  metal routing step's new layer setting for the revision. Fixed in
  70bdc24 (the rule reads the layout's own stages; the revision's layers
  are held by its wiring comparison), which changes no file that a layout
  or sign-off reads.

On R17's build, at 70bdc24, ``make pjc3_predoff-views``, ``pjc3_predoff``'s
sign-off with ``--record``, ``make pjc3_compact-layout-checks`` and the
five drop-in steps (``pjc3_56g``, ``pjc3_lp``, ``pjc3_spare``,
``pjc3_predoff`` and its power targets) were run again, one after another,
and all passed.

Sign-off verdicts (``pjc3_predoff``'s from the step run again)::

    SIGNOFF PASS pjc3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_56g (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_compact_predoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_predoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``pjc3_56g``'s frozen tool row was tried again with signoff 1.6d and stops
as before ("Module `pjc3_56g' not found"); ``make pjc3_56g-dropin`` stands
in and passed.

``signoff run signoff/pjc3_compact_predoff.toml --release`` on R17's build
(at 70bdc24, with R17's rows of ``runs/signoff.csv``) gave ``SIGNOFF PASS
pjc3_compact_predoff: 30 passed``, record 16 of 16. The bars of the earlier
levels were not run again, since their builds equal R16's.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on e9c98c6 in
25 minutes, after R17.

R18: the release run of the release commit
------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit dff5cd3
(code equal to 70bdc24) with an empty build folder, on a new machine with
an empty HOME, alone on it, eight layout threads a line. The run started at
14:10 and ended at 15:45 UTC (95 minutes). Every line finished and no step
failed, so R18 stands without the steps that R17 ran again. Its
``--record`` runs rewrote ``runs/signoff.csv`` with every row equal to the
committed ones from R16 and R17, figure for figure. R17's build went with
its machine, so its final DEFs could not be compared with R18's byte for
byte; R18's checksums stand below for the next release to compare with.

Sign-off verdicts::

    SIGNOFF PASS pjc3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_56g (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_predoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_compact_predoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``pjc3_56g``'s frozen tool row was tried again in R18 with signoff 1.6d and
stops as before (``Module `pjc3_56g' not found``).

``signoff run signoff/pjc3_compact_predoff.toml --release`` on R18's build,
alone, gave ``SIGNOFF PASS pjc3_compact_predoff: 30 passed``, record 16 of
16 (9 minutes).

The own checks' figures of every level (power at five loads, the change's
power item by item, enables, arrival) are R17's to the last digit shown.

SHA-256 of R18's final DEFs (first 16 hex digits)::

    pjc                    f731669473d5b0ac
    freeze ECO             27cc36c2410b76a0
    pjc3                   07b9efa10c54f4e4
    pjc3_56g               8c17d8fdb1e28e37
    pjc3_lp                dca4f8bf08471cba
    pjc3_spare             35d4fb0bcd7c9b91
    pjc3_predoff           ba81e1872d629bc3
    pjc3_compact           467329482e159cef
    pjc3_compact_predoff   406a6d46aa830a52

CI (``.ci/run`` in a fresh clone, with an empty HOME and no other
environment than the PATH) passed on dff5cd3 in 24 minutes after R18, and
on 6f3f49f, which adds the revision's mutants, internal-signal checks and
early check to CI, in 26 minutes, and on fa2aeb0, which names the
simulator's make include by its role (``tools/simulation.mk``) with no rule
changed, in 26 minutes. R18 ran before those two commits; the commits after
fa2aeb0 change only records and documents.

Targets and results
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - ``pjc3_compact_predoff`` in R18 (equal to R17)
   * - SIGNOFF PASS at 678 ps
     - PASS, 29 passed
   * - setup at SS, hold at SS and FF
     - +9.5 ps; +27.4 and +5.5 ps (the base's +9.5, +27.4, +5.5)
   * - frozen against the base: base layers, ports, pins, pin order,
       outline, M5 to M9 and V4 to V8
     - passed
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; within the change's 66
   * - masks that change
     - 7: M1 (pads of V1 vias), V1, M2, V2, M3, V3, M4
   * - touched nets keep their base wiring; no wire on M5 and above removed
     - 42 touched nets kept their wiring (31 with a tap, 16 with wiring
       above M4); one held dead end, the region enable net's unloaded M7
       branch
   * - new wiring
     - 385 um (M2 43, M3 193, M4 148) and 402 vias; sign-off's wire length
       260,040 um against the base's 259,698 um
   * - chains against the base's table with the taken spares
     - 16 of 16
   * - four-state reset, RTL and netlist
     - passed
   * - clock arrival at the port registers against the base's
     - +0.1 ps at SS, 0.0 ps at FF
   * - enables of spare and region gates at least 20 ps in capture at SS
     - 94 enables, none under 20 ps; moved: ``spare_g18_gate_0`` 77.5 ps,
       ``spare_k02_region_gate`` 343.6 ps, ``spare_r00_gate_3`` 440.3 ps,
       ``spare_r00_region_gate`` 439.8 ps
   * - pin order per edge, LEF abstract
     - the base's
   * - spares left
     - 1,563 of 1,591 (28 taken), by cluster in the revision's record
   * - full load, frozen full load, one of three, idle each at most 1%
       above the base's (TT, PRED_OFF at 0, same run)
     - +0.0062 mW (100.01%), +0.0064 mW (100.02%), +0.0054 mW (100.02%),
       +0.0006 mW (100.03%)
   * - idle at most 15%, one of three at most 75% of own full load
     - 3.7%, 63.1%
   * - opened regions on their enables, against tying them open
     - ``k02`` 0.0006 mW against 0.0355 mW, ``r00`` 0.0002 mW against
       0.0069 mW
   * - static drop per rail
     - 1.33% on VDD, 1.33% on VSS
   * - sign-off power
     - 45.470 mW (the base's 45.464 mW)

Closed
------

- ``pjc3_compact_predoff`` signed off with seven changed masks, every
  power target met, and the two regions opened on enables.
- The metal stage keeps the touched nets' base wiring, routes only new
  pieces within set layers, trims what is left past a tap, and fails on a
  dead end that the held layers do not force; release 1.5's change writes
  the same files as before.
- The README's table gives idle and one-of-three shares and the static
  drop per rail for every level, the compact base's drop (1.33% a rail)
  among them.
- Releases 1.0 to 1.6 rebuilt with final DEFs equal to R16's.

Open, with reasons
------------------

- The opened regions' power is measured closed: no window of the power
  workload applies a configuration or serves a request.
- ``spare_k02_region_enable`` keeps a 14.1 um unloaded branch on M7 with its
  via stack down to an M4 pad, which the held layers force; sign-off's
  routing check passes it and the layout tool's wiring check lists it.
- The ``k02`` region gate takes an early superset of the core's load
  enable (local reset or a request in service), not the load enable
  itself, which by the review's estimate would have left about nothing of
  the 20 ps reserve; the plan had named the load enable.
- The reference names ``r00``'s opened enable by a gate name that its
  synthesis generates; a changed synthesis stops ``spare_reference.py``
  or fails equivalence rather than passing.
- The layout tool crashed once in release 1.5's metal routing step (see
  above).
- Sign-off's mutant survivors 97 and 107 on the PRED_OFF sources.
- Still open from earlier releases: ``pjc3_compact``'s frozen full load;
  ``pjc3_spare``'s two power targets; ``pjc3_lp``'s full-load target and
  power goal; ``pjc3_56g``'s frozen tool row; SRAM figures as estimates;
  equivalence only with ``scan_en`` at 0; deck DRC on sample windows.

Building
--------

``make pjc3_compact_predoff-source``, ``make pjc3_compact_predoff-eco``,
``make pjc3_compact_predoff-gds`` and ``make pjc3_compact_predoff-views``
build the revision in ``build/pjc3_compact_predoff`` on the base's final
database; ``make pjc3_compact_predoff-checks``, ``-records``, ``-dropin``,
``-power-targets``, ``-change-power``, ``-lib-compare`` and ``-track-room``
run its own checks and records; ``make compact-predoff-picture`` draws its
pictures. CI carries its bench with the PRED_OFF run and sign-off's
mutants, its internal-signal checks with their mutants, and the synthesis
of its reference netlist with sign-off's early check on it, and leaves the
metal stage to ``make signoff``. The CI runs on e9c98c6 and dff5cd3 carried
only the bench and the synthesis; the mutants, internal-signal checks and
early check joined CI after R18.
