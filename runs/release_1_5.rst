Release 1.5: the spare-cell base pjc3_spare and the metal-only change pjc3_predoff
=================================================================================

Release 1.5 adds ``pjc3_spare``, the power revision laid out again with
spare cells and an ECO reserve as the macro's tape-out base, and
``pjc3_predoff``, CTRL.PRED_OFF made on that base in the metal masks alone
(pjc3_spare.rst and pjc3_predoff.rst hold their development runs B1 to B3
and M0 to M4, the spare plan against the built base, the reserve trial,
the worst paths by class, and the change's spares, nets and layers).
Releases 1.0 to 1.4 are rebuilt unchanged beside them.

R15: the release run
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 69c1187
with an empty build folder, eight layout threads a line, alone on the
machine, with the tool versions of ``tools/README.rst``. Seven lines side by
side, the sign-off runs taking turns: release 1.0 and the freeze ECO;
``pjc3``; the grade, the revision and the base once ``pjc3``'s layout
stood; the change once the base's layout stood; then the drop-in checks
and power targets of the four ``pjc3`` levels. The whole run took 70 minutes, and
every line finished; the failed steps are listed below.

The final DEFs of ``pjc``, the freeze ECO, ``pjc3``, ``pjc3_56g`` and
``pjc3_lp`` equal R14's byte for byte (``cmp``). The base's final DEF
equals the development run B3's and the change's equals M4's.

Sign-off verdicts::

    SIGNOFF PASS pjc3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_56g (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_predoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's sign-off (figures)::

    figures: ... synth_cells=46827 die_area_um2=14559 core_area_um2=14011 cell_area_um2=7882 ... power_mw=46.024 period_ns=0.678 setup_slack_ns=0.002409 hold_slack_ns=0.007717 ...

``synth_cells`` counts the equivalence reference, the synthesized netlist
(46,666 cells) with the 80 spare flip-flops, their clock gates and a tie
cell. The change's::

    figures: ... synth_cells=47173 ... power_mw=46.025 ... setup_slack_ns=0.002205 hold_slack_ns=0.007671 ...
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 65 (at most 65)

Failed steps:

- ``make pjc3_spare-power-targets``: full load 101.4% and frozen full load
  102.0% of ``pjc3_lp``'s, against 101% (pjc3_spare.rst gives the loads
  and the spares' part). Listed as open.
- ``make pjc3_predoff-build/pjc3_predoff/reports/clock_tree.rpt`` and
  ``...path_classes_final.rpt``: a pattern target of the Makefile cannot
  name a file in a folder, so make found no rule; and ``make
  pjc3_predoff-dropin``, which reads the first. Commit ae2156f gives the
  records a target of their own; ``make pjc3_predoff-records`` and ``make
  pjc3_predoff-dropin`` were then run on R15's build at that commit and
  passed (arrival -3.1 ps at SS and -4.4 ps at FF against ``pjc3``'s).

Release bars and CI
-------------------

``signoff run --release`` on R15's build, each with its own ``--out``, one
after the other::

    SIGNOFF PASS pjc3_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pjc3_predoff: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both with record 16 of 16 and, for the change, goals 7 of 7 and frozen 7
of 7. The bars of the five earlier levels were not run again: their final
DEFs and sign-off figures equal R14's, whose bars release_1_4.rst gives.

CI (``.ci/run`` with an empty HOME, in a fresh clone of ae2156f) passed in
25 minutes 32 seconds, with R15's bars running beside it and nothing else.
