Whole sign-off run from a clean checkout
========================================

Run R6 ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 56d3858, with an empty build folder: synthesis to GDS, the views,
the whole sign-off run in every mode at every corner, and the project's
own checks. It took 43 minutes, of which the sign-off run took 22. The
clone stood outside the project's usual place, so the lock had nothing to
compare and shows as not applicable.

The layout met the clock in the flow (setup +14.3 ps at SS, hold +8.8 ps
at FF on the flow's extraction, 0 router DRC violations) with 63,510
cells, 12.1% SLVT and 67.7% utilization. Sign-off gave 26 checks passed
and one failed::

    PASS  crossings    10 of 10 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  slack        69 of 69 items passed, 392 s
    PASS  lvs          7 of 7 items passed, 524 s
    FAIL  gatesim      22 of 24 items passed, 1006 s
    PASS  drc          3 of 3 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 1102 s
    PASS  rtl          7 of 7 items passed, 1314 s
    figures: ... setup_slack_ns=0.019131 hold_slack_ns=0.008217 ... power_mw=53.018 ...
    SIGNOFF FAIL pjc (not signed off): 26 passed; failed: gatesim

Gate-level simulation of the ``idle`` run failed from random start states
on the synthesized and the final netlist::

    fail synth/test=idle: fails from seed1, seed2: BENCH FAIL, after: idle: eq_valid high after 1 edges
    fail final/test=idle: fails from seed1, seed2, seed3: BENCH FAIL, after: idle: eq_valid high after 2 edges

The outputs of a netlist that starts in a random state are random until
the reset has reached the output registers, and the bench of that commit
judged them from the first edge. The bench of commit d60b47d does not
judge outputs before the first reset, and its twelve runs pass from random
start states in Verilator (nine seeds) and from unknowns in the simulator.
The design was not changed.

The crossing and DRC items that failed in R4 pass here: the kit-cell reset
selection leaves ``rst_n`` no mission-mode path, and routing on M2 to M7
leaves no V0.M1.AUX.3 marker in the deck's windows.

The own checks on this layout all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 7,658 of 63,510 standard cells, 12.06% (limit 25%)
   * - utilization
     - 62.82% at the floorplan (64.10% placed, 67.66% final)
   * - standard-cell power, TT, over the case window
     - full 62.6 mW, partial 32.1 mW (51.3%, limit 75%), idle 2.03 mW
       (3.2%, limit 15%); with the SRAM figures, estimates of 86.2, 55.7
       and 25.6 mW
   * - scan shift
     - 16 chains, 1,144 bits each, all match
   * - four-state reset
     - 359 core and 95 fabric cycles on the RTL and the routed netlist, no
       unknown control output

Run R7: SIGNOFF PASS
--------------------

Run R7 repeated the same command in a fresh clone of commit 7ed4900 (RTL
freeze at d60b47d, with the bench of that commit), in the project's usual
place, so that the lock was compared. Synthesis and layout came out equal
to R6, cell for cell (63,510 cells, setup +14.3 ps and hold +8.8 ps in the
flow), since the bench's assertions are left out of synthesis. The run took
about 45 minutes, of which the sign-off run took 22::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    10 of 10 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  slack        69 of 69 items passed, 461 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  gatesim      24 of 24 items passed, 997 s
    PASS  drc          3 of 3 items passed, 1120 s
    PASS  mutants      2 of 2 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  rtl          7 of 7 items passed, 1304 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_words_per_cycle=1 synth_cells=55244 die_area_um2=17053 core_area_um2=16460
      cell_area_um2=9458.7 wire_length_um=3.1596e+05 power_mw=53.018 period_ns=0.678
      setup_slack_ns=0.019131 hold_slack_ns=0.008217 timed_endpoints=56854 exceptions=10
      excepted_endpoints=584 max_delays_ns=0.678
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of this run. The own checks gave
the same figures as in R6.

The power check was later given a fourth load, ``half`` (engines 0 and 1
of four), since the requirements' partial load of one engine of three lies
between one and two engines of four. On R7's layout, with the same
netlist simulation and extraction::

    load        window ns  annotated   cells mW  of full  limit  SRAM mW (estimate)  total mW (estimate)
    workload       2055.7    100.00%     62.626   100.0%                       23.6                 86.2
    partial        2055.7    100.00%     32.125    51.3%    75%                23.6                 55.7
    half           2055.7    100.00%     43.058    68.8%    75%                23.6                 66.7
    idle            696.3    100.00%      2.027     3.2%    15%                23.6                 25.6
    PASS power

Two control mutants survive and are noted by the mutant check, which passes: mutant 96 inverts
the condition under which the core copies the fabric's request, which
changes nothing at the ports because the fabric's request registers hold
still while the core serves an access, and mutant 103 keeps the engine's
drain counter from reaching zero, which keeps the engine clock running
and costs only power. Neither has a test that sees it at the ports.

Release bars on R7
------------------

``signoff run signoff/pjc.toml --release`` on R7's build, with R7's
``runs/signoff.csv``, passed as well, and the record check found every
figure within its bound::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
