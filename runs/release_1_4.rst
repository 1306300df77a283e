Release 1.4: the power revision pjc3_lp
=======================================

Release 1.4 is ``pjc3_lp``, the power revision of ``pjc3``: release 1.1's
function at ``ENGINES`` = 3, cycle for cycle at every port, at 678 ps, in
``pjc3``'s outline with ``pjc3``'s pins, supply grid and scan ports, built
again with its standard-cell power recovered. It is a revision of the same
macro, so its top module, netlist, LEF macro, GDS top cell and Liberty cell
keep the name ``pjc3``, and its views stand in ``build/pjc3_lp/views`` under
the macro's file names, naming the revision where the format has a place
for it. Releases 1.0 to 1.3 are rebuilt unchanged beside it.

The revision is signed off by ``signoff/pjc3_lp.toml`` against the locked
``signoff/pjc3_lp.limits.toml`` (``pjc3``'s limits with a die of at most
14,559.1 um2), with a goal on sign-off's power and the frozen comparison
with ``pjc3``'s final DEF. ``make pjc3_lp-source`` derives its sources as
``pjc3``'s with ``eco/power.patch`` applied after the freeze patch. A frozen
slot that carries no tone write leaves its coefficients, the registers that
only carry them back and the loop products' operands as they are, by
register enables alone. The layout recovers thresholds (SLVT to LVT, then
LVT logic to RVT, with no pass cap) and puts one buffer ahead of the
``clk`` tree's root, so that the port registers see the clock within 10 ps
of ``pjc3``'s. The specification's power-revision section, the interface
description's revision section and the review's findings P1 to P5 and R1
to R6 give what differs, and the integration notes have a ``pjc3_lp``
section with the revision's chain table. pjc3_lp_breakdown.rst breaks
``pjc3``'s power down, and pjc3_lp.rst holds the development runs L1 to
L5, the measures against their expectations and the worst paths by class
against ``pjc3``.

.. figure:: pjc3_lp_final.png

   Routed layout of ``pjc3_lp``, run R14.

R14: the release run
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 6f84ec1
with an empty build folder, eight layout threads a line, with the tool
versions of ``tools/README.rst``. Five lines side by side, the sign-off
runs taking turns: release 1.0 from synthesis to GDS, views, sign-off, own
checks and records, then the freeze ECO with the same and its
internal-signal checks; ``pjc3`` from its derived sources with the same;
the grade and the revision from their derived sources with the same, once
``pjc3``'s layout stood; then the drop-in checks of both against ``pjc3``
and the revision's power targets. The whole run took 90 minutes, beside a
CI run on the same machine that was stopped when it ran out of memory.

Every line finished. One step failed: the freeze ECO's sign-off run
stopped after its first three checks without a verdict, when the machine
ran out of memory (a CI run and two ``--release`` runs had been started
beside the release run). It was run again alone on the same build, with
``--record``, after the release run (below); the rest of that line ran
in order and passed.

The final DEFs of ``pjc``, the freeze ECO, ``pjc3`` and ``pjc3_56g`` equal
R13's byte for byte (``cmp``), and their sign-off figures equal R13's in
``runs/signoff.csv``. ``pjc3_lp``'s final DEF equals the development run
L5's byte for byte.

Sign-off verdicts::

    SIGNOFF PASS pjc3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_56g (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The freeze ECO's sign-off, run again alone on R14's build after the release
run (``signoff run signoff/pjc_freeze.toml --record``), with the figures of
R11 and R13 (setup +17.7 ps, hold +9.6 ps, 52.739 mW)::

    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision's sign-off::

    PASS  frozen       4 of 4 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  slack        69 of 69 items passed, 294 s
    PASS  bench        16 of 16 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 472 s
    PASS  routing      6 of 6 items passed, 597 s
    PASS  drc          3 of 3 items passed, 601 s
    PASS  gatesim      24 of 24 items passed, 622 s
    PASS  rtl          7 of 7 items passed, 637 s
    PASS  power        4 of 4 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  ir           2 of 2 items passed, 721 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 45.421 (at most 45.278) [open: ...]
    figures: bench_words_per_cycle=1 synth_cells=46666 die_area_um2=14559 core_area_um2=14011 cell_area_um2=7693 wire_length_um=2.5964e+05 power_mw=45.421 period_ns=0.678 setup_slack_ns=0.010248 hold_slack_ns=0.008966 ...

From its report: setup +10.2 ps at SS (``error_a[7]`` to ``a_sum[10]`` in
engine 1), hold +9.0 ps at FF and +28.5 ps at SS; IR drop 1.18% (8.27 mV)
on VDD and 1.30% (9.10 mV) on VSS; LVS 0 shorts and 0 of 424 ports
unlabelled; the deck on 36 of 162 windows with 24,638 markers in the 16
rules that stock blocks break too, not judged; mutants 29 of 30 (30
survives, as for ``pjc3``) and 18 of 20 in control (97, the copy of the
request taken on the inverted condition, and 107, bit 3 of the drain's
reset value, survive; neither lies on the new enable terms); coverage 604
of 604 lines and 224 of 225 branches. The frozen comparison with ``pjc3``'s
final DEF (ports, pins, pin order, outline) passed. Goals: one word a
cycle and the die (14,559.0 um2) met; ``power_mw`` 45.421 mW against
45.278 mW open, on its row in ``signoff/pending``. The run wrote the
revision's 14 figures into ``runs/signoff.csv``.

Own checks and drop-in
----------------------

On the revision's routed layout in R14: SLVT 0.56% (281 of 50,234
cells); utilization 63.6% at the floorplan in the held outline; the 16
chains shift (493 and 494 stages on ``clk``, 142 on ``hclk``, each with its
parity); the four-state reset on the patched RTL and on the netlist;
power at five loads (PASS, the requirements' ratios); the internal-signal
checks of the revision's copy, 12 of 12 runs, with mutants 96 and 103 and
the eight mutants of the held slots caught, and those of the freeze copy,
``pjc3`` and the grade (each 12 of 12, mutants 96 and 103 caught).

Drop-in checks against ``pjc3``'s release build: the port registers' mean
``clk`` arrival 249.0 ps against 244.5 ps at SS (+4.5) and 145.1 against
141.5 ps at FF (+3.6), all registers +5.4 ps at both; die, core, rows,
424 pins with their shapes and places, and pin order equal to ``pjc3``'s
final DEF; the LEF abstracts equal. The grade's drop-in checks passed as
in R13.

Power targets (``make pjc3_lp-power-targets``), both macros' loads from
this run::

    load            revision mW  reference mW  of reference  of ref. full  of own full
    full                 49.615        51.075         97.1%         97.1%       100.0%
    frozen full          37.905        51.181         74.1%         74.2%        76.4%
    one of three         31.316        32.246         97.1%         61.3%        63.1%
    two of three         39.531        40.677         97.2%         77.4%        79.7%
    idle                  1.895         1.989         95.3%          3.7%         3.8%
    OPEN (pending) full load at most 90% of the reference's full load: 97.1%
    PASS frozen full load at most 85% of the reference's full load: 74.2%
    PASS frozen full load below the reference's frozen full load: 74.1%
    PASS idle at most 15% of the revision's full load: 3.8%
    PASS one engine of three at most 75% of the revision's full load: 63.1%
    power targets OPEN: 1 missed, each listed as pending

Release bars
------------

``signoff run CONFIG --release --out build/release_bars/NAME`` on R14's
build, one configuration at a time (``pjc3``'s beside the release run,
the others after it)::

    SIGNOFF PASS pjc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pjc-freeze: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pjc3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pjc3_56g (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL pjc3_lp (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Each record check passed 16 of 16. The release bars allow nothing open, so
the grade fails on its frozen tool row, as in R13, and the revision on its
power goal; every other check of both passed. Two earlier ``--release``
runs of the grade and the revision, started beside the release run, were
stopped when the machine ran out of memory and are not counted.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of 992d4ec (the release
run's design, flow and configurations, with the records written so far)
passed in 35 minutes, five lines at four threads, beside the freeze ECO's
second sign-off run: the revision's bench with mutants and coverage, its
internal-signal checks with the eight mutants of the held slots, its
layout through the routed repair, its early constraint checks and the
proof of its netlist (equivalent), the grade's internal-signal
checks at 640 ps, and the drop-in floorplan checks of the grade and the
revision against ``pjc3``'s placement. A first CI run started beside the
release run was stopped when the machine ran out of memory (its ``pjc3``
clock-tree stage was killed); it is not counted.

Release commit
--------------

Release 1.4 is commit 992d4ec, the first that carried its section in the
README. Its design, patches, constraints, flow, scripts, tool part,
Makefile and sign-off configurations are those of 6f84ec1, and the commits
after it add only records, documents and the text of the pending row. The
repository carries no tag for it.

Targets and results
-------------------

All figures come from R14 at commit 6f84ec1, against ``pjc3``'s loads and
figures from the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result (R14, ``pjc3_lp``)
   * - Full load, standard cells at TT
     - at most 90% of ``pjc3``'s full load
     - 49.6 mW against 51.1 mW, 97.1%: not met, pending
   * - Full load with FREEZE set
     - at most 85% of ``pjc3``'s full load, and below ``pjc3``'s frozen load
     - 37.9 mW: 74.2% of ``pjc3``'s full load, 74.1% of its frozen load
   * - Idle
     - at most 15% of its own full load
     - 3.8%
   * - One engine of three
     - at most 75% of its own full load
     - 63.1%; two of three 79.7%, no limit
   * - Sign-off's ``power_mw`` (goal)
     - at most 45.278 mW (``pjc3``'s 45.757 less 5% of its 9.563 mW of
       standard cells)
     - 45.421 mW: not met, pending
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 678 ps
     - setup +10.2 ps (sign-off)
   * - Hold at SS and FF
     - met
     - +28.5 ps at SS, +9.0 ps at FF (sign-off)
   * - Throughput
     - 1 word a cycle (goal)
     - 1.0
   * - Outline, pins, pin order
     - ``pjc3``'s; die at most 14,559.1 um2
     - 14,559.0 um2; sign-off's frozen comparison with ``pjc3``'s final DEF
       passed; drop-in checks and LEF abstracts equal
   * - Mean ``clk`` arrival at the port registers
     - within 10 ps of ``pjc3``'s at SS and FF
     - 249.0 ps against 244.5 ps at SS (+4.5), 145.1 against 141.5 ps at FF
       (+3.6)
   * - Cells
     - at most 95,000 planned
     - 46,666 synthesized, 50,234 after routing
   * - SLVT share
     - at most 25%
     - 0.56% (own check)
   * - Router DRC, deck DRC, LVS
     - clean
     - 0 markers; 0 violations on 36 of 162 windows (24,638 markers in 16
       rules that stock blocks break too, not judged); 0 shorts, 0 of 424
       ports unlabelled
   * - Static IR drop
     - 2.5% a rail
     - VDD 1.18% (8.27 mV), VSS 1.30% (9.10 mV)
   * - Scan
     - every chain shifts
     - 16 of 16 chains (493 and 494 stages, 142 on ``hclk``), the revision's
       own table
   * - Mutants and coverage
     - sign-off's thresholds
     - 29 of 30, control 18 of 20; 100% of lines, 99.6% of branches; the
       eight mutants of the held slots caught by the internal-signal checks
   * - Equivalence
     - netlist equal to the RTL
     - sign-off's equiv and rtl passed

Closed
------

* The breakdown of ``pjc3``'s power before any measure, with sign-off's
  standard-cell part (9.563 mW) explained against the own check's 51.1 mW.
* The power patch with FREEZE carried to R+6, tone writes never held and
  no gate or select on data from R+4 to R+6; the locked bench, sign-off's
  mutants and coverage, the internal-signal checks and a checker of held
  slots with eight mutants on the patched copy.
* The frozen target: 74.2% of ``pjc3``'s full load, below its frozen load.
* The drop-in: outline, pins, pin order, LEF abstract, scan ports and the
  port registers' clock arrival held to ``pjc3``'s; the revision's own chain
  table; views under the macro's name.
* The internal-signal checks of every patched copy (freeze, ``pjc3``,
  ``pjc3_56g``, ``pjc3_lp``) in ``make signoff`` and in CI.

Open, with reasons
------------------

* The full-load target: 97.1% of ``pjc3``'s full load against 90%, after
  three attempts (the clock edge at the registers with power recovery and
  the SLVT recovery; power pricing at placement; the tree's buffers and
  trunk rule with the RVT recovery). At full load every register loads
  every cycle, so the clock network (19.0 of 51.1 mW) does not shrink with
  enables, and the layout's measures reach about 3%. ``make
  pjc3_lp-power-targets`` judges it as pending.
* Sign-off's power goal: 45.421 mW against 45.278 mW, on the row
  ``pjc3_lp:goals:power_mw`` in ``signoff/pending``, so the revision's
  verdict is SIGNOFF OPEN and its release bars fail on it.
* The checker of held slots sees held write data by value only, so a clock
  gate left open in a held slot is seen by the power check alone (review
  R4).
* Mutants 30, 97 and 107 survive sign-off's check on the revision, as 30,
  96 and 104 do on ``pjc3``.
* What stays open for releases 1.0 to 1.3 (their records) holds for the
  revision too.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make pjc3_lp-source``
     - the revision's derived sources in ``build/pjc3_lp/src``
   * - ``make pjc3_lp-gds``, ``make pjc3_lp-TARGET``
     - its layout to GDS, or any other target of the Makefile for the
       revision, in ``build/pjc3_lp``
   * - ``make pjc3_lp-internal``
     - its internal-signal checks with the checker of held slots and its
       eight mutants
   * - ``make pjc3_lp-dropin``
     - its drop-in checks against ``pjc3``'s built layout, views, clock-tree
       record and power loads (clock arrival, outline, pins, pin order, LEF
       abstract, the power targets)
   * - ``make pjc3_lp-power-targets``
     - the power targets against ``pjc3``'s loads

CI runs the revision's bench with mutants and coverage, its internal-signal
checks with the mutants of the held slots, its layout through the routed
repair, its early constraint checks and equivalence.
