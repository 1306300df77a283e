Release 1.2: the three-engine macro pjc3
========================================

Release 1.2 adds ``pjc3``, release 1.1's function at three engines, laid
out from its own synthesis in its own outline (pjc3.rst holds its
development runs, floorplan, hold classes, clock trees and power). Releases
1.0 and 1.1 are rebuilt unchanged beside it.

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

Not checked or left open
------------------------

* Mutant 30 survives on ``pjc3``: bit 4 of an engine's widened a stuck at
  0 in its saturation comparison. All 2^19 input values give the same
  result, so it is equivalent, but the sign-off's proof ran out of its time
  and counts it as a survivor. 96 and 104 (1.0's 96 and 103, renumbered)
  survive the sign-off's mutants check and are killed by the internal-signal
  checks on ``pjc3``'s copy (``make pjc3-internal``).
* Full load with FREEZE set costs as much as full load (100.2% on ``pjc3``,
  100.5% on the ECO); the frozen case keeps its seeds, so its resonator
  values differ from the workload's, and the comparison is of two loads,
  not of FREEZE alone.
* The bench shows only that TONE_EN bits 24 to 31 read 0 and enable no tone;
  a stored but unused bit would not be seen at the ports.
* Everything that stays open for releases 1.0 and 1.1 holds for ``pjc3``,
  but the partial load, which it measures.
