Release 1.2: the three-engine macro pjc3
========================================

Release 1.2 is the macro ``pjc3``: release 1.1's function, FREEZE included,
at ``ENGINES`` = 3, laid out from its own synthesis in its own outline and
signed off on its own by ``signoff/pjc3.toml`` against the locked
``signoff/pjc3.limits.toml`` (the limits of ``pjc`` with at most 95,000
cells and a die of at most 15,000 um2). Its top module, netlist, LEF macro,
GDS top cell and Liberty cell are all ``pjc3``. Release 1.0 and the 1.1 ECO
are unchanged: their RTL, patch (its RTL part), constraints and layout are
as released, and the release run rebuilt both.

No RTL file is copied or edited for ``pjc3``. ``make pjc3-source`` applies
``eco/freeze.patch`` to a copy of the sources in ``build/pjc3/src``, sets
``ENGINES`` and the top module's name (``scripts/derive_source.py``) and
has the copy's model write its cases, and every later target is the
Makefile's own, run again for the level (``make pjc3-TARGET``). The flow
scripts are ``pjc``'s, driven by each level's settings in
``flow/levels.tcl``. The specification's derivative section, the interface
description's ``pjc3`` section and the review's findings D1 to D6 give what
differs, and the integration notes have a ``pjc3`` section. pjc3.rst holds
the development runs, floorplan, hold classes, clock trees and power.

.. figure:: pjc3_final.png

   Routed layout of ``pjc3``, run R12.

R12: the release run
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 494d015
with an empty build folder and eight layout threads: release 1.0 from
synthesis to GDS, its views, whole sign-off run, own checks and records;
then the freeze ECO on 1.0's final database, its views, whole sign-off run,
own checks and record; then ``pjc3`` from its derived sources to GDS, its
views, whole sign-off run, own checks and records. Then
``signoff run CONFIG --release`` for each configuration on the same build.

Release 1.0 and the ECO rebuilt equal to R11, their final DEFs line for
line, with the same sign-off figures::

    figures: ... cell_area_um2=9048.1 ... power_mw=52.7 period_ns=0.678 setup_slack_ns=0.018327 hold_slack_ns=0.009476 ...
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=9093.3 ... power_mw=52.739 period_ns=0.678 setup_slack_ns=0.017742 hold_slack_ns=0.009596 ...
    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``pjc3``'s layout equalled P1's, DEF for DEF. Its sign-off::

    PASS  size         2 of 2 items passed, 62 s
            note: the design has 46862 of the 95000 cells planned
    PASS  bench        16 of 16 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  slack        69 of 69 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  routing      6 of 6 items passed, 578 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  power        4 of 4 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  rtl          7 of 7 items passed, 955 s
    PASS  ir           2 of 2 items passed, 964 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_words_per_cycle=1 synth_cells=47392 die_area_um2=14559 core_area_um2=14011 cell_area_um2=7756 wire_length_um=2.6418e+05 power_mw=45.757 period_ns=0.678 setup_slack_ns=0.024144 hold_slack_ns=0.008584 ...
    SIGNOFF PASS pjc3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report: setup 24.1 ps at SS (``u_gcf.history[91]`` to
``u_gcf.stage_out[38]``, in the front end), hold 8.6 ps at FF (a shift path
inside engine 2, ``s1[5][20]`` to the scan input of ``s1[3][16]``) and
27.4 ps at SS; IR drop 1.18% (8.28 mV) on VDD and 1.30% (9.1 mV) on VSS;
LVS 0 shorts and 0 of 57,636 nets open, 0 of 424 ports unlabelled; the deck
on 36 of 162 windows with 26,863 markers in the 14 rules that stock blocks
break too, not judged; mutants 29 of 30 (mutant 30 survives) and 18 of 20
in control (96 and 104 survive); coverage 598 of 598 lines and 216 of 217
branches (``pjc_summer.sv:62``, the hold counter's implicit else, as for
``pjc``). Both goals met: 14,559.0 um2 of at most 15,000, and one word a
cycle. The run wrote ``pjc3``'s 14 figures into ``runs/signoff.csv`` as its
record.

The release bars on R12's build::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc-freeze: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole ``make signoff`` took 134 minutes with eight layout threads, the
first hour beside other runs of the machine. The release bars of ``pjc``
and ``pjc-freeze`` ran on their finished builds while the run went on with
the next configuration, and ``pjc3``'s after the run.

Own checks
----------

On ``pjc3`` (``make pjc3-checks``): SLVT 5,738 of 50,849 cells (11.3%); utilization 62.9% at
the floorplan; power at TT 51.1 mW at full load, 63.1% with one engine of
three (limit 75%), 79.6% with two of three (no limit), 3.9% idle (limit
15%), 51.2 mW (100.2%) at full load with FREEZE set, with 20.4 mW of SRAM
figures on top, an estimate; all 16 chains shifted (484 and 485 stages, 142
on ``hclk``) with their parities; the four-state reset passed on the
derived RTL and on the routed netlist. The records gave 1,129 hold buffers
and the clock trees of pjc3.rst, figure for figure.

On release 1.1's ECO (``make freeze-checks``), now with release 1.1's own
bench and a fifth load: SLVT 6,475 of 59,759 cells (10.8%); power at TT
60.8 mW at full load, 51.8% with one engine of four, 69.0% with two of
four, 3.4% idle, and 61.1 mW (100.5%) at full load with FREEZE set; all 16
chains shifted with their lengths and parities; the four-state reset passed
on the patched RTL and on the ECO's netlist. Release 1.0's own checks gave
R10's figures (60.5 mW, 51.9%, 69.1%, 3.4%, SLVT 10.9%).

Release commit
--------------

Release 1.2 is commit 455d752, the first that carried its section in the
README. Its design, patch, constraints, flow, scripts, tool part, Makefile
and sign-off configurations are those of 494d015, and the commits between
add only the records and documents. The repository carries no tag for it.
``runs/signoff.csv`` holds ``pjc3``'s figures.

Targets and results
-------------------

All figures come from R12 at commit 494d015.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result (R12, ``pjc3``)
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 678 ps
     - setup +24.1 ps (sign-off)
   * - Hold at SS and FF
     - met
     - +27.4 ps at SS, +8.6 ps at FF (sign-off)
   * - Modes and corners
     - ``func``, ``shift``, ``capture`` at SS and FF
     - slack 69 of 69 items passed
   * - Throughput
     - 1 word a cycle (goal)
     - 1.0 (``bench_words_per_cycle``)
   * - Outline
     - 2:1, 63% at the floorplan; die at most 15,000 um2 (goal)
     - 170.640 x 85.320 um, 14,559.0 um2, 62.9% at the floorplan
   * - Cells
     - at most 95,000
     - 47,392 synthesized, 50,849 after routing
   * - SLVT share
     - at most 25%
     - 11.3%, 5,738 of 50,849 cells (own check)
   * - Router DRC
     - clean
     - 0 markers
   * - Deck DRC
     - clean
     - 0 violations on 36 of the die's 162 windows (sign-off's sample);
       26,863 markers in 14 rules that stock blocks break too are not judged
   * - LVS
     - clean
     - passed: 0 shorts, 0 of 57,636 nets open, 0 of 424 ports unlabelled
       (metal traced to the cells' pins; no device extracted)
   * - Static IR drop
     - 2.5% a rail
     - VDD 1.18% (8.28 mV), VSS 1.30% (9.1 mV)
   * - Idle power
     - at most 15% of full
     - 3.9% (own check)
   * - Partial power, one engine of three
     - at most 75% of full
     - 63.1% (own check); two of three 79.6%, no limit
   * - Full-load standard-cell power
     -
     - 51.1 mW at TT (own check); 71.5 mW with the SRAM figures, an
       estimate; 51.2 mW with FREEZE set
   * - Scan
     - every chain shifts
     - 16 of 16 chains (484 and 485 stages, 142 on ``hclk``)
   * - Mutants and coverage
     - sign-off's thresholds
     - 29 of 30, control 18 of 20; 100% of lines, 99.5% of branches
   * - Equivalence
     - netlist equal to the RTL
     - sign-off's equiv and rtl passed; the equivalence checker proves the
       routed-repair netlist equal to the derived RTL in CI

Closed
------

* The derivative's documents and their review (D1 to D6), before its
  floorplan; the outline derived from its first synthesis by ``pjc``'s rule
  and held by the floorplan since.
* Model, cases and bench for 24 tones: release 1.1's runs bit-exact, the
  partial run with one engine of three and two of three
  (``partial_half``), tones 24 to 31 refused while frozen, full load with
  FREEZE set as a case of its own; mutants 29 of 30, control 18 of 20,
  coverage 100% of lines and 99.5% of branches on ``pjc3``'s
  configuration; the internal-signal checks on its copy kill the two
  mutants that the ports cannot see.
* The layout from synthesis through sign-off with both goals met, the own
  checks (SLVT, utilization, scan shift through all 16 chains, four-state
  reset, power at five loads), the hold record by class and the clock-tree
  record (pjc3.rst), and all nine views.
* The requirements' partial load, one engine of three, measured directly.
* Full load with FREEZE set, measured on ``pjc3`` and on the 1.1 ECO's
  layout.
* CI carries ``pjc3`` beside ``pjc``.

Open, with reasons
------------------

* Mutant 30 survives on ``pjc3``: bit 4 of an engine's widened a stuck at
  0 in its saturation comparison. All 2^19 input values give the same
  result, so it is equivalent, but the sign-off's proof ran out of its time
  and counts it as a survivor. 96 and 104 (1.0's 96 and 103, renumbered)
  survive the sign-off's mutants check and are killed by the internal-signal
  checks on ``pjc3``'s copy (``make pjc3-internal``), as for ``pjc``.
* Full load with FREEZE set costs as much as full load (100.2% on ``pjc3``,
  100.5% on the ECO). The frozen case keeps its seeds, so its resonator
  values differ from the workload's, and the comparison is of two loads,
  not of FREEZE alone.
* The bench shows only that TONE_EN bits 24 to 31 read 0 and enable no tone.
  A stored but unused bit would not be seen at the ports.
* The two macros' RTL sources share the package and submodule names, so a
  chip-level RTL simulation cannot hold both. A chip takes their netlists.
* Everything that stays open for releases 1.0 and 1.1 (their records)
  holds for ``pjc3``, but the partial load, which it measures.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make pjc3-source``
     - the derived sources of ``pjc3`` in ``build/pjc3/src``
   * - ``make pjc3-gds``
     - its layout to GDS
   * - ``make pjc3-TARGET``
     - any other target of the Makefile for ``pjc3`` (``pjc3-checks``,
       ``pjc3-records``, ``pjc3-views``, ``pjc3-internal``, ``pjc3-paths``)

CI runs ``pjc3`` from its own sources as it runs ``pjc``: the bench through
sign-off, the internal-signal checks, the layout through the routed repair,
the floorplan rules, the early constraint checks and equivalence.
