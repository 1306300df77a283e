Release 1.4: the power revision pjc3_lp
=======================================

Release 1.4 adds ``pjc3_lp``, ``pjc3`` built again under the macro's own
name with its standard-cell power recovered, as a drop-in for it
(pjc3_lp.rst holds its development runs L1 to L5, the measures against
their expectations, and the worst paths by class against ``pjc3``;
pjc3_lp_breakdown.rst the breakdown of ``pjc3``'s power). Releases 1.0 to
1.3 are rebuilt unchanged beside it.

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
