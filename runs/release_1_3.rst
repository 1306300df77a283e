Release 1.3: the speed grade pjc3_56g
=====================================

Release 1.3 is ``pjc3_56g``, the speed grade of ``pjc3`` for lanes at
56.25 Gb/s: release 1.1's function at ``ENGINES`` = 3, cycle for cycle at
every port, closed at a 640 ps ``clk`` (1.5625 GHz, the baud rate of
28.125 GBd over 18) in ``pjc3``'s outline with ``pjc3``'s pins, supply grid
and scan ports, so that a chip swaps the macro without touching its
floorplan, its top-level routing or its clock balance. Its top module,
netlist, LEF macro, GDS top cell and Liberty cell are all ``pjc3_56g``.
Releases 1.0, 1.1 and 1.2 are rebuilt unchanged beside it.

The grade is signed off by ``signoff/pjc3_56g.toml`` against the locked
``signoff/pjc3_56g.limits.toml`` (``pjc3``'s limits with ``clk`` at 640 ps,
the core ports at the requirements' delays in picoseconds, the SRAM power
figures scaled with the clock, and a die of at most 14,559.1 um2). No RTL
file is copied, edited or retimed for it. ``make pjc3_56g-source`` derives
its sources as ``pjc3``'s, with the grade's name and period, and the
constraints take the core period from the level
(``constraints/pjc_level.tcl``), so that those of ``pjc`` and ``pjc3`` are
unchanged. The floorplan holds ``pjc3``'s outline and places every pin from
``pjc3``'s pin table (``flow/pins_pjc3.txt``), and the 15 macros stand where
``pjc3``'s do. 640 ps closed with SLVT allowed at placement and a
threshold-voltage recovery after the routed repair (``flow/levels.tcl``,
``flow/vt_recovery.tcl``). The specification's speed-grade section, the
interface description's grade section and the review's findings V1 to V3
and S1 to S10 give what differs, and the integration notes have a
``pjc3_56g`` section. pjc3_56g.rst holds the development runs G0 to G3, the
worst paths by class against ``pjc3``, hold classes, clock trees and power.

.. figure:: pjc3_56g_final.png

   Routed layout of ``pjc3_56g``, run R13.

R13: the release run
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 1b2ec87
with an empty build folder, eight layout threads a line, on a new machine
with the same tool versions (``tools/README.rst``). Four lines side by
side, the sign-off runs taking turns: release 1.0 from synthesis to GDS,
views, sign-off, own checks and records, then the freeze ECO on 1.0's
final database with the same; ``pjc3`` from its derived sources with the
same; the grade from its derived sources with the same, once ``pjc3``'s
layout stood; then the drop-in checks of the grade against ``pjc3``. Every
line finished with no failed step, in 64 minutes. Then
``signoff run CONFIG --release`` for each of the four configurations on
the same build, one after another.

The build folders of R12 did not survive the change of machine, so the
comparison with R12 is against a rebuild: commit 494d015 (R12's) in a
clone of its own, ``make build/pjc/final.def freeze pjc3-final`` at eight
threads with an empty build folder. R13's final DEFs of ``pjc``, the
freeze ECO and ``pjc3`` equalled that rebuild's byte for byte (``cmp``),
and their sign-off figures equal R12's records in ``runs/signoff.csv``
(the rows did not change when R13 wrote its own)::

    figures: ... synth_cells=55244 die_area_um2=17053 ... cell_area_um2=9048.1 ... power_mw=52.7 period_ns=0.678 setup_slack_ns=0.018327 hold_slack_ns=0.009476 ...
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=47392 die_area_um2=14559 ... cell_area_um2=7756 ... power_mw=45.757 period_ns=0.678 setup_slack_ns=0.024144 hold_slack_ns=0.008584 ...
    SIGNOFF PASS pjc3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's sign-off::

    PASS  size         2 of 2 items passed, 52 s
    OPEN  frozen       0 of 1 items passed, 156 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  crossings    10 of 10 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  slack        69 of 69 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  routing      6 of 6 items passed, 376 s
    PASS  rtl          7 of 7 items passed, 496 s
    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  power        4 of 4 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 689 s
    PASS  ir           2 of 2 items passed, 718 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_words_per_cycle=1 synth_cells=48433 die_area_um2=14559 core_area_um2=14011 cell_area_um2=7820.6 wire_length_um=2.6484e+05 power_mw=47.277 period_ns=0.64 setup_slack_ns=0.008832 hold_slack_ns=0.006496 ...
    SIGNOFF OPEN pjc3_56g (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

From its report: setup +8.8 ps at SS (``cdr_pd_error[0]`` to
``u_gcf.error_pin[0]``, the CDR input), hold +6.5 ps at FF
(``cdr_pd_error[5]`` to ``u_gcf.error_pin[5]``) and +27.6 ps at SS; IR
drop 1.22% (8.56 mV) on VDD and 1.35% (9.42 mV) on VSS; LVS 0 shorts, 0 of
58,307 nets open, 0 of 424 ports unlabelled; the deck on 36 of 162 windows
with 25,464 markers in the 15 rules that stock blocks break too, not
judged; mutants 29 of 30 (30 survives) and 18 of 20 in control (96 and 104
survive); coverage 598 of 598 lines and 216 of 217 branches. Both goals
met: die 14,559.0 um2 of at most 14,559.1, and one word a cycle. The run
wrote the grade's 14 figures into ``runs/signoff.csv``. Every figure
equals the development run G3's sign-off (G3s).

The frozen check was tried again in R13 with the machine's signoff 1.6d
and stopped as before, on the start layout written as a netlist::

    yosys exited with 1: ERROR: Module `pjc3_56g' not found!

so the grade's verdict is SIGNOFF OPEN with the one tool row of
``signoff/pending``, and the drop-in checks stand in for it (below).

Release bars
------------

``signoff run CONFIG --release`` on R13's build::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc-freeze: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ERROR frozen       0 of 1 items passed, 150 s
            error run: yosys exited with 1: ERROR: Module `pjc3_56g' not found!; ... [open: tool: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL pjc3_56g (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The release bars allow nothing open, so the grade's tool row fails them;
every other check of the grade passed, its record included (16 of 16).
They ran after the release run, one configuration after another, about
13 minutes each.

CI
--

``.ci/run`` in a clean clone with an empty HOME passed on 1b2ec87 in 56
minutes, at low priority beside the release run, and on b0cdafd (this
release's records) in 18 minutes alone: the four lines at five threads
each, four equivalence proofs EQUIVALENT, the internal-signal mutants
killed on ``pjc``, the patched copy and ``pjc3``, and the grade's drop-in
floorplan check against ``pjc3``'s placed layout.

Own checks and drop-in checks
-----------------------------

On the grade (``make pjc3_56g-checks``): SLVT 6,791 of 51,583 cells
(13.17%, limit 25%); utilization 63.6% at the floorplan in the held
outline (at most 70%); all 16 chains shifted (15 of 484 or 485 stages on
``clk``, 142 on ``hclk``) with their parities; the four-state reset passed
on the derived RTL and on the routed netlist; power at TT with the
bench's clock at 640 ps:

.. code-block:: text

    load        window ns  annotated   cells mW  of full  limit  SRAM mW (estimate)  total mW (estimate)
    workload       1936.0    100.00%     54.513   100.0%                       21.6                 76.1
    partial        1936.0    100.00%     34.397    63.1%    75%                21.6                 56.0
    half           1936.0    100.00%     43.594    80.0%                       21.6                 65.2
    idle            659.8    100.00%      1.999     3.7%    15%                21.6                 23.6
    frozen         1936.0    100.00%     54.632   100.2%                       21.6                 76.3

The drop-in checks (``make pjc3_56g-dropin``) against ``pjc3``'s final
layout, views and clock-tree record of the same run::

    PASS clk port registers at SS: 246.1 ps against 244.5 ps, difference +1.6 ps (at most 10 ps)
    PASS clk port registers at FF: 142.5 ps against 141.5 ps, difference +1.0 ps (at most 10 ps)
    PASS clk mean register arrival at SS: 251.1 ps against 246.2 ps, difference +4.9 ps (at most 10 ps)
    PASS clk mean register arrival at FF: 143.1 ps against 142.8 ps, difference +0.3 ps (at most 10 ps)
    PASS drop-in die (placed): die (0.000, 0.000) (170.640, 85.320) um as in final.def
    PASS drop-in core (placed): core (1.080, 1.080) (169.560, 84.240) um, 659 row pieces of 804005 sites in all, as in final.def
    PASS drop-in pins: 424 pins (2 supply) with the direction, use, shapes and placement of final.def
    PASS drop-in pin order: signal pins along each edge in the order of final.def (127 west, 145 east, 26 north, 124 south)
    PASS macro: CLASS BLOCK, SIZE 170.64 BY 85.32 (ORIGIN, SYMMETRY and SITE absent from both)
    PASS pins: 0 differences in direction, use and port shapes of 424 pins in both

The records (``make pjc3_56g-records``, ``make pjc3_56g-paths``) gave
G3's figures: 1,137 hold buffers, the clock trees and the worst paths by
class of pjc3_56g.rst. ``pjc3_56g_final.png`` is R13's final layout of the
grade (``make pjc3_56g-pictures``).

After the release run, ``make pjc3_56g-internal`` on its build ran the
internal-signal checks on the grade's copy with the bench's clock at
640 ps: 12 of 12 runs passed, and both mutants that the ports cannot see
were killed (96 in all 12 runs, 104, the patch ``mutant_103``, in 5).
It is not part of ``make signoff`` or of CI for the grade, which run them
on ``pjc3``'s copy, whose RTL differs only in the top module's name.

The own checks of the three earlier layouts gave R12's figures: ``pjc3``
SLVT 11.28%, 51.1 mW at full load, 63.1%, 79.6%, 3.9%, 100.2%; release
1.0 SLVT 10.94%, 60.5 mW, 51.9%, 69.1%, 3.4%; the ECO SLVT 10.84%,
60.8 mW, 51.8%, 69.0%, 3.4%, 100.5%; all chains shifted and the
four-state reset passed on each.

Release commit
--------------

Release 1.3, with the grade not signed off for its one open item, is
commit b0cdafd, the first that carried its section in the README. Its
design, patch, constraints, flow, scripts, tool part, Makefile and sign-off
configurations are those of 1b2ec87, and the commits between add only the
records and documents. The repository carries no tag for it.
``runs/signoff.csv`` holds the grade's figures.

Targets and results
-------------------

All figures come from R13 at commit 1b2ec87.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result (R13, ``pjc3_56g``)
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 640 ps
     - setup +8.8 ps (sign-off), at the CDR input
   * - Hold at SS and FF
     - met
     - +27.6 ps at SS, +6.5 ps at FF (sign-off)
   * - Modes and corners
     - ``func``, ``shift``, ``capture`` at SS and FF
     - slack 69 of 69 items passed
   * - Throughput
     - 1 word a cycle (goal)
     - 1.0 (``bench_words_per_cycle``)
   * - Outline
     - ``pjc3``'s; die at most 14,559.1 um2 (goal)
     - 170.640 x 85.320 um, 14,559.0 um2; 63.6% at the floorplan, a stated
       departure from 63%
   * - Pins and pin order
     - ``pjc3``'s
     - 424 pins, direction, use, shapes, places and order on each edge equal
       to ``pjc3``'s final DEF; LEF abstracts equal (drop-in checks)
   * - Mean ``clk`` arrival at the port registers
     - within 10 ps of ``pjc3``'s at SS and FF
     - 246.1 ps against 244.5 ps at SS (+1.6), 142.5 against 141.5 ps at FF
       (+1.0) (drop-in check)
   * - Cells
     - at most 95,000 planned
     - 48,433 synthesized, 51,583 after routing
   * - SLVT share
     - at most 25%
     - 13.2%, 6,791 of 51,583 cells (own check)
   * - Router DRC
     - clean
     - 0 markers
   * - Deck DRC
     - clean
     - 0 violations on 36 of the die's 162 windows (sign-off's sample);
       25,464 markers in 15 rules that stock blocks break too are not judged
   * - LVS
     - clean
     - passed: 0 shorts, 0 of 58,307 nets open, 0 of 424 ports unlabelled
       (metal traced to the cells' pins; no device extracted)
   * - Static IR drop
     - 2.5% a rail
     - VDD 1.22% (8.56 mV), VSS 1.35% (9.42 mV)
   * - Idle power
     - at most 15% of full
     - 3.7% (own check, bench clock at 640 ps)
   * - Partial power, one engine of three
     - at most 75% of full
     - 63.1% (own check); two of three 80.0%, no limit
   * - Full-load standard-cell power
     -
     - 54.5 mW at TT (own check); 76.1 mW with the SRAM figures, an
       estimate; 54.6 mW with FREEZE set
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
   * - Frozen against ``pjc3`` (ports, pins, pin order, outline)
     - sign-off's frozen check
     - open: a tool row (below); the drop-in checks stand in

Closed
------

* The grade's documents and their review (V1 to V3, S1 to S10) before its
  synthesis at 640 ps; the locked limits copied unchanged.
* 640 ps met in ``pjc3``'s outline with ``pjc3``'s pins and macro places,
  without retiming: both goals met, every sign-off check but the frozen
  one passed.
* The drop-in: outline, pins, pin order, LEF abstract and the port
  registers' clock arrival held to ``pjc3``'s, checked on the routed layout.
* The internal-signal checks on the grade's copy with the bench at 640 ps
  (``make pjc3_56g-internal``, run on R13's build after the release run):
  12 of 12 runs passed, and both mutants that the ports cannot see killed.
* Own checks on the routed layout, power measured at 640 ps at five loads;
  hold record by class, clock-tree record and worst paths by class against
  ``pjc3``; the nine views beside those of the three earlier levels.
* CI carries the grade beside ``pjc`` and ``pjc3``.

Open, with reasons
------------------

* ``pjc3_56g:frozen`` in ``signoff/pending``, a tool row. The check writes
  the start layout (``pjc3``'s final DEF) as a netlist, then asks it for the
  module ``pjc3_56g`` and stops ("Module `pjc3_56g' not found"), and it did
  the same when tried again in R13 with signoff 1.6d. It cannot compare two
  levels whose top modules differ, which a drop-in under another name is.
  ``make pjc3_56g-dropin`` compares the die, core, rows, pins, pin order and
  the LEF abstracts in its place. With the row open, the grade's verdict is
  SIGNOFF OPEN and its release bars fail, since they allow nothing open.
* The threshold-voltage recovery stops at its cap of 400 steps with
  candidates untried (pjc3_56g.rst), so the grade's SLVT share is not the
  least that its slack allows.
* Mutant 30 (equivalent by an exhaustive check, sign-off's proof out of
  time), 96 and 104 (invisible at the ports) survive sign-off's check as
  for ``pjc3``.
* What stays open for releases 1.0 to 1.2 (their records) holds for the
  grade too.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make pjc3_56g-source``
     - the grade's derived sources in ``build/pjc3_56g/src``
   * - ``make pjc3_56g-gds``, ``make pjc3_56g-TARGET``
     - its layout to GDS, or any other target of the Makefile for the
       grade, in ``build/pjc3_56g``
   * - ``make pjc3_56g-dropin``
     - its drop-in checks against ``pjc3``'s built layout, views and
       clock-tree record (outline, pins, pin order, LEF abstract, clock
       arrival)
   * - ``make pjc3_56g-internal``
     - the internal-signal checks on the grade's copy with the bench's
       clock at 640 ps
   * - ``make pjc3_56g-paths``
     - the worst setup paths by class at SS for the placed and final
       layouts

CI runs the grade's bench on the locked files, its layout through the
routed repair, its early constraint checks and equivalence. Since release
1.4 it also runs the grade's internal-signal checks at 640 ps, and so does
``make signoff``.
