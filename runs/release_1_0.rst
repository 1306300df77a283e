Release 1.0: the macro pjc and its runs from a clean checkout
=============================================================

Release 1.0 is the signed-off ``pjc`` macro with its hand-off views: GDS,
LEF, the routed netlist, Liberty at SS and FF, SPEF and the SDC of every
mode, described for the integrating level in the integration notes. The
release run is R10, and hold_repair.rst and clock_tree.rst hold its hold
record by class and its clock trees.

.. figure:: pjc_final.png

   Final layout of ``pjc``, run R10.

RTL freeze
----------

The RTL is frozen at commit d60b47d. The outline that 63% starting
utilization gives from its synthesis is a die of 184.680 x 92.340 um
(17,053.4 um2, 2:1, long side east-west) around a core of 182.520 x
90.180 um (16,459.7 um2, 334 rows of 3,380 sites), with 62.8% utilization
at the floorplan (the floorplan of R10 at commit cbe9591, the same as at
the freeze). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and coverage runs in CI.

Runs
----

Each run below is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of the named commit, in the project's usual place (so that the lock is
compared), with ``build`` a link to an empty cache folder and eight threads
for the layout: synthesis to GDS, the views, the whole sign-off run, the
project's own checks and the records.

R8: commit c995533, SIGNOFF FAIL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean-checkout run with the hold fixes. Its layout equalled that
of the scratch run H5, cell for cell (59,168 cells, 961 hold buffers, flow
setup +17.0 ps and hold +9.0 ps). Sign-off failed::

    FAIL  electrical   16 of 19 items passed, 466 s
            fail slew/func/SS: 9 pins over; worst rebuffer4032/A 0.3754 ns (at most 0.32), rebuffer4078/A 0.3746 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed, 468 s
            fail SS: 22 of 67377 loaded nets have no or partial parasitics (unrouted or open?): sram_clock_tap_0, sram_clock_tap_1, ...
    PASS  slack        69 of 69 items passed, 476 s
    SIGNOFF FAIL pjc (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, electrical

Two causes, both in the new clock tree stage's work:

* The SRAM tap nets had the names of their tap buffers
  (``sram_clock_tap_N``). The parasitics file names a net's inner nodes
  ``NET:N``, which the reader took for pins of the buffer, and the netlist
  readers of sign-off refused a net and a cell of one name, so seven checks
  that read the netlist could not run (``Cannot add cell
  `\sram_clock_tap_0' because a signal with the same name was already
  created``). No other name was shared by a net and an instance.
* Nine pins of the scan enable tree had 375 ps of slew against 320. Every
  mode's constraints hold ``scan_en`` constant, the timer shows no slew on
  a constant net, and so the flow's repairs never judged that tree; an
  inverter that timing repair had put on it at the clock tree stage drove
  eight loads over 54 um. R7 had the same blind spot and passed by chance.

The fixes (commit 43e5528): the tap nets are ``sram_clock_tap_net_N``, and
the flow leaves ``scan_en`` free in shift mode, so that its tree is timed
and repaired; sign-off's constraints are unchanged.

R9: commit 43e5528, stopped at the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage's own checks failed: ``158 end(s) miss setup on
estimates from placement; the worst slack is -4852.8076 ps``. With
``scan_en`` free, its input delay (half the 10 ns shift period, from
``clk``) met the 678 ps bound between ``clk`` and ``hclk`` on its way to
the 153 ``hclk`` scan flip-flops and five ``hclk`` clock gates. The scratch
run H6 had not shown it, since it ran without the tool's run record, which
is what turns the stage's checks into a stop. The fix (commit cbe9591)
takes those paths as false in the flow's shift mode. The scratch run H7,
with the run record, passed every stage's checks.

R10: commit cbe9591, SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run. Synthesis, layout, GDS and views took 9 minutes, the whole
sign-off run 22 and the own checks and records the other 20 of 51 (CI ran
on the same machine meanwhile). The
layout equals that of the scratch run H7, cell for cell: 59,264 cells,
1,207 hold buffers, flow setup +13.1 ps at SS and hold +9.5 ps at FF on the
flow's extraction, 0 router DRC markers. The sign-off report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  macros       11 of 11 items passed, 155 s
    PASS  bench        16 of 16 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  crossings    10 of 10 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  parasitics   3 of 3 items passed, 455 s
    PASS  electrical   19 of 19 items passed, 455 s
    PASS  slack        69 of 69 items passed, 474 s
    PASS  corners      14 of 14 items passed, 486 s
    PASS  lvs          7 of 7 items passed, 620 s
    PASS  routing      6 of 6 items passed, 797 s
    PASS  gatesim      24 of 24 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1151 s
    PASS  rtl          7 of 7 items passed, 1221 s
    PASS  power        4 of 4 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1334 s
    PASS  exceptions   3 of 3 items passed, 1343 s
    PASS  constrained  26 of 26 items passed, 1343 s
    PASS  clocks       24 of 24 items passed, 1344 s
    PASS  sdc          30 of 30 items passed, 1345 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_words_per_cycle=1 synth_cells=55244 die_area_um2=17053 core_area_um2=16460
      cell_area_um2=9048.1 wire_length_um=3.179e+05 power_mw=52.7 period_ns=0.678
      setup_slack_ns=0.018327 hold_slack_ns=0.009476 timed_endpoints=56854 exceptions=10
      excepted_endpoints=584 max_delays_ns=0.678
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items behind some of these lines, from the report:

* ``ir``: ``drop/VDD`` 1.4089% (at most 2.5), 9.86 mV at
  ``u_interp.g_pair[0].u_pair.u_bank.u_ram``; ``drop/VSS`` 1.4126%, 9.89 mV
  at ``g_engine[3].u_engine.u_coef.u_rf``; static, with ideal supplies at
  each rail's 17 pin shapes on M9.
* ``drc``: 0 wires, vias or pins of the database missing from the GDS, 0
  cells differing, the deck's 258 rules with no violation on 38 of the
  die's 190 windows; 28,105 markers lie in 14 rules that stock blocks
  break too and are not judged. The SRAMs are black boxes.
* ``lvs``: 0 shorts, 0 of 67,573 nets open, 0 of 424 ports without their
  label, 0 n-wells without a tap; the kit has no LVS deck, so the GDS's
  metal and vias were traced to the cells' pins and no device was
  extracted.
* ``clocks``: port skew 11.2 ps at SS for ``clk`` (at most 33.9), clock
  slew 29.3 ps at TT (at most 60).
* ``size``: 54,568 of the 110,000 cells planned.

The own checks on this layout, from the same run::

    build/pjc/final.def: 6481 SLVT of 59264 standard cells, 10.94% (limit 25%)
    build/pjc/floorplan.def: 62.82% of a 16459.7 um2 core
    build/pjc/place.def: 64.10% of a 16459.7 um2 core
    build/pjc/final.def: 65.17% of a 16459.7 um2 core
    load        window ns  annotated   cells mW  of full  limit  SRAM mW (estimate)  total mW (estimate)
    workload       2055.7    100.00%     60.521   100.0%                       23.6                 84.1
    partial        2055.7    100.00%     31.393    51.9%    75%                23.6                 55.0
    half           2055.7    100.00%     41.796    69.1%    75%                23.6                 65.4
    idle            696.3    100.00%      2.043     3.4%    15%                23.6                 25.6
    PASS power
    chain  0 on clk:  571 stages, parity 1,  1144 bits compared, match
    ... (chains 1 to 14 on clk, 571 or 572 stages, all match)
    chain 15 on hclk:  153 stages, parity 1,  1144 bits compared, match
    checked: 359 core cycles (eq_valid, cdr_pred_phase, scan_out), 95 fabric cycles (hreadyout, hresp, hrdata)
    checked: 359 core cycles (eq_valid, cdr_pred_phase), 95 fabric cycles (hreadyout, hresp, hrdata)

``make views`` passed in the same build folder and lists all nine views.

Release bars on R10
-------------------

``signoff run signoff/pjc.toml --release --out build/so_release`` on R10's
build, with the ``runs/signoff.csv`` that R10's ``--record`` wrote (now
committed)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check gave the same verdict as in R10's own run.

Release commit
--------------

Release 1.0 is commit 1ca7470, and its release run's commit is cbe9591.
The two hold the same RTL, constraints, flow, scripts, tool part, Makefile
and sign-off configuration (only ``README.md``, ``doc/`` and ``runs/``
differ). The repository carries no tag for it. ``runs/signoff.csv`` holds
R10's figures.

Targets and results
-------------------

All figures come from R10 at commit cbe9591.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result (R10)
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 678 ps
     - setup +18.3 ps (sign-off)
   * - Hold at SS and FF
     - met
     - +26.3 ps at SS, +9.5 ps at FF (sign-off)
   * - Modes and corners
     - ``func``, ``shift``, ``capture`` at SS and FF
     - slack 69 of 69 items passed
   * - Throughput
     - 1 word a cycle
     - 1.0 (``bench_words_per_cycle``)
   * - Outline
     - 2:1, 63% at the floorplan; die at most 17,053.4 um2 (goal)
     - 184.680 x 92.340 um, 17,053.35 um2, 62.8% at the floorplan
   * - SLVT share
     - at most 25%
     - 10.9%, 6,481 of 59,264 cells (own check)
   * - Cells
     - about 85,000 planned; lock 110,000
     - 55,244 synthesized, 59,264 after routing (four engines, the most
       accepted)
   * - Router DRC
     - clean
     - 0 markers
   * - Deck DRC
     - clean
     - 0 violations of 258 rules, on 38 of the die's 190 windows (sign-off's
       sample); 28,105 markers in 14 rules that stock blocks break too are
       not judged
   * - LVS
     - clean
     - passed: 0 shorts, 0 of 67,573 nets open, 0 of 424 ports unlabelled
       (metal traced to the cells' pins; the kit has no LVS deck, so no
       device was extracted)
   * - Static IR drop
     - 2.5% a rail
     - VDD 1.41% (9.86 mV), VSS 1.41% (9.89 mV)
   * - Idle power
     - at most 15% of full
     - 3.4% (own check)
   * - Partial power
     - at most 75% of full
     - 51.9% with one engine of four, 69.1% with two of four (own check)
   * - Full-load standard-cell power
     -
     - 60.5 mW at TT (own check); 84.1 mW with the SRAM figures, an estimate

The power figures are the project's own check on the routed netlist, at
TT, over each bench run's case window (2,055.7 ns at full, partial and half
load, 696.3 ns at idle). Sign-off's own power figure (52.7 mW) comes from
the whole workload run, with the SRAMs at the specification's figures, and
is an estimate.

Closed
------

* RTL at full size with its bench (12 runs), mutants and coverage (100% of
  lines, 99.5% of branches), frozen at d60b47d.
* The layout from synthesis to GDS under the frozen outline, with the
  outline goal met, and every hand-off view built and listed.
* The whole sign-off run (R10, SIGNOFF PASS) and the release bars.
* The own checks on R10's layout: SLVT share, utilization, power at four
  loads, scan shift through all 16 chains, four-state reset.
* Hold repair by class, taken to its causes: 1,207 hold buffers against
  R7's 5,422 (hold_repair.rst); the clock trees' levels, insertion delay and
  skew (clock_tree.rst).
* Equivalence of the flow's last netlist with the RTL, in CI.

Open, with reasons
------------------

* Two control mutants survive the sign-off's mutants check, with no effect
  at the ports: 96 (the core's copy of the fabric's request under an
  inverted condition, while the fabric's request registers hold still) and
  103 (an engine's drain counter loaded with 24 in place of 16, which costs
  only power). No port-level test can see them. The project's
  internal-signal checks, added for release 1.1, kill both.
* The requirements' partial load of one engine of three is bounded by the
  one-of-four and two-of-four runs, not measured, since the design has four
  engines.
* The cell count: the requirements' 85,000 is an estimate. Four engines,
  the most that the requirements accept, give about 55,000 synthesized
  cells. The design is neither padded nor cut, and the lock's 110,000 is
  twice the synthesized count.
* The SRAM power (1.2 mW a bank, 1.6 mW a regfile) and every figure that
  rests on the SRAMs' typical-only views are estimates.
* ``signoff/pending`` has no row for ``pjc``, ``pjc-freeze`` or ``pjc3``,
  so no sign-off item of theirs is open (its one row at release 1.3 was the
  speed grade's).

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make final gds views``
     - release 1.0's layout to GDS, and the hand-off views of every level
       (GDS, LEF, netlist, SS and FF Liberty, SPEF, the SDC of each mode)
       in the level's ``views`` folder (``build/pjc/views``,
       ``build/freeze/views``, ``build/pjc3/views`` and so on); fails if a
       view is missing or empty
   * - ``make checks``
     - the own checks alone, on ``build/pjc``
   * - ``make records``
     - the hold record by class and the clock-tree record, in
       ``build/pjc/reports``
   * - ``make paths``
     - the worst setup paths by class at SS for the placed and final
       layouts
   * - ``make internal_checks``, ``make internal_mutants``
     - the bench with internal-signal checks on the RTL, and on the two
       mutants that they kill
   * - ``make counts``
     - the first synthesis for one to four engines
