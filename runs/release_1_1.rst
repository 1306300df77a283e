Release 1.1: the adaptation freeze as an ECO
============================================

Release 1.1 lets the lane's firmware hold every tone's frequency
coefficient and gain while the CDR relocks or the link retrains, without
disabling the tones. CTRL bit 1 is FREEZE (read-write, reset 0). It reaches
the core with the rest of the configuration at a frame boundary, each slot
samples it with its tone's enable, and a frozen slot writes a and g back as
it read them, while the tones' state, outputs, the summer and the
interpolator go on. Writes to TONE_FREQ and TONE_GAIN of an enabled tone are
taken while frozen, and the tone then keeps the written value. The
specification's Adaptation freeze section and the interface description
give the behaviour, and the design review gives the review of the change.

The change arrived after release 1.0, so it is a functional ECO on 1.0's
final database, and make still rebuilds release 1.0 as it was.
``make freeze`` applies ``eco/freeze.patch`` to a copy of the RTL, the
model, the cases and the testbench in ``build/freeze/src`` and synthesizes
the copy. It carries the fan-in cones of the 388 changed and 18 new
registers into 1.0's ``final.odb`` (``scripts/eco_cones.py``,
``flow/freeze_eco.tcl``), removes the 782 gates that lose their last load,
stitches the new scan flip-flops into their chains, routes and repairs with
every start cell held, and runs 1.0's final stage and views on the result
in ``build/freeze``. The ECO is signed off by ``signoff/pjc_freeze.toml``
(level name ``pjc-freeze``), which includes the locked limits unchanged and
adds its own frozen table (ports, pins, pin order, outline, placement and
clock tree, with the new sinks and the removed gates named) and targets.

.. figure:: pjc_freeze_final.png

   Routed layout of the freeze ECO, run R11.

The patch
---------

The registers whose next state the change alters are named from the RTL
change in ``flow/freeze_registers.txt``; the new ones are those that 1.0's
layout lacks. Synthesis of the patched copy drew 4,284 other cones anew
with no change of function, and these are not carried.

.. list-table::
   :header-rows: 1

   * - Registers
     - Changed
     - Added
   * - engines: a and g operands at R+1, loop-product error operands at R+4
     - 72 + 72, 116 + 116
     -
   * - engines: slot FREEZE pipeline (R to R+3)
     -
     - 16
   * - crossing: server state, acknowledge, error, tone and bank requests
     - 10
     -
   * - crossing: core's FREEZE
     -
     - 1
   * - register block: ``hrdata[1]``, request address bit 9
     - 2
     -
   * - register block: CTRL's FREEZE
     -
     - 1

The patch copies 1,131 cone cells and the 18 new flip-flops (as ``SDFHx1``
scan flip-flops), and removes 782 gates of release 1.0 that lose their last
load (753 synthesized gates, 26 rebuffers and 3 remapped gates). Cone inputs
from registers, macros and ports join the layout's existing nets; an input
port's cone joins the net behind the port's own buffer. Each new flip-flop
takes the clock leaf of a 1.0 register on the same gated clock and is
stitched into the shift path just ahead of a chained register on that leaf,
never at a chain's end. Chains 3, 5, 6, 8, 10 and 15 gain stages (571 or 572
to 572, 574, 575 and 577; 153 to 154 on ``hclk``).

The stage places the new cells at the centre of their connections and
legalizes them with every start cell locked (154 cells moved over up to 12
rows, at most 9 um), routes the nets whose pins changed incrementally, and
repairs on extracted wires with every start cell held (``dont_touch``), so
repair buffers the new logic and its loads rather than resizing a cell of
1.0. Fillers are removed first and laid again by the final stage.

Targets
-------

The targets were fixed in the configuration from the patch's own count
before the release run: its 1,149 cells plus a third for repair, exactly its
782 removed gates, no moved start cell, and about 3,000 nets whose pins
change plus a third for the neighbours that the router moves.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - Target
     - R11
   * - cells_added
     - at most 1,500
     - 1,277
   * - cells_removed
     - at most 782
     - 782
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     -
     - 0
   * - nets_rerouted
     - at most 4,000
     - 2,929

Timing through the new logic
----------------------------

Worst slack into the changed and new registers' data pins in mission mode,
one corner loaded in each session (``make freeze-records``), on 1.0's layout
(R10) and on the ECO's (R11), in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup SS, 1.0
     - Setup SS, 1.1
     - Hold FF, 1.0
     - Hold FF, 1.1
   * - ``u_cdc.state[*]``
     - 75.9
     - 37.2
     - 41.5
     - 47.9
   * - ``u_cdc.acknowledge``
     - 84.4
     - 24.9
     - 38.9
     - 43.8
   * - ``u_cdc.response_error``
     - 92.1
     - 17.7
     - 60.0
     - 60.3
   * - ``u_cdc.tone_request[*]``
     - 117.5
     - 10.6
     - 46.7
     - 59.8
   * - ``u_cdc.bank_request``
     - 125.7
     - 22.1
     - 57.2
     - 55.2
   * - ``u_regs.hrdata[1]``
     - 433.7
     - 413.0
     - 44.2
     - 38.8
   * - ``u_regs.request_address[9]``
     - 1820.5
     - 1048.7
     - 37.9
     - 21.2
   * - engines' ``error_a[*]``
     - 166.1
     - 38.4
     - 33.6
     - 62.5
   * - engines' ``error_g[*]``
     - 135.3
     - 75.7
     - 33.4
     - 53.2
   * - engines' ``a[1][*]``
     - 316.4
     - 157.2
     - 190.5
     - 46.2
   * - engines' ``g[1][*]``
     - 322.4
     - 127.2
     - 184.4
     - 42.4
   * - new: slot FREEZE, ``cfg_freeze``, ``ctrl_freeze``
     -
     - 392.9 and more
     -
     - 24.0 and more

The copied cones are slower than the 1.0 logic that they replace, which
timing repair had sized in 1.0's routed stages, while the ECO's repair held
every start cell and sized only the new logic. The tightest is the core's
refusal check, now 12 levels from ``copy_address`` into the server's tone
requests with FREEZE as one more term (10.6 ps at SS). The selects of the
frozen write on the regfile's read data (``a[1]``, ``g[1]``) keep over
120 ps, so finding F1 of the design review needs no change. The block's worst setup
path is still 1.0's (``g_engine[2].u_engine.s[4][15]`` to ``g_sum[37]``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - E1
     - working tree before 70ba3f6
     - first ECO, repair margin 3 ps, start cells free in repair
     - flow setup +4.0 ps (``u_cdc.tone_request[1]``); frozen placement
       failed on two start flip-flops that repair had resized and shifted
       (``u_cdc.copy_address[2]``, ``[3]``) besides the removed gates, and
       the old summer path lost 8 ps to the new loads on
       ``cfg_tone_enable``
   * - E2
     - 5839334
     - ECO with start cells held and 10 ps setup margin, its whole sign-off
     - SIGNOFF FAIL on ``electrical``: ``port_buffers: 19 ports meet logic
       with no buffer or pad between: haddr[0], ...``; cone inputs had
       joined the port nets ahead of 1.0's input buffers
   * - E3
     - e6d0ceb
     - the same, port inputs behind the port buffers, whole sign-off
     - 29 checks passed, ``record`` not yet written; setup +17.7 ps, hold
       +9.6 ps
   * - R11
     - fde82f9
     - release run, see below
     - SIGNOFF PASS for 1.0 and the ECO

R11: the release run
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit fde82f9
with an empty build folder: release 1.0 from synthesis to GDS, its views,
its whole sign-off run, own checks and records, then the ECO from the
patched copy to GDS, its views, its whole sign-off run, own checks and
record. Then ``signoff run signoff/pjc.toml --release`` and
``signoff run signoff/pjc_freeze.toml --release`` on the same build.

Release 1.0 rebuilt equal to R10, line for line in its final DEF, and its
sign-off gave the same figures::

    figures: ... cell_area_um2=9048.1 ... power_mw=52.7 period_ns=0.678 setup_slack_ns=0.018327 hold_slack_ns=0.009476 ...
    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's layout equalled E3's, DEF for DEF. Its sign-off::

    PASS  bench        16 of 16 items passed, 208 s
    PASS  electrical   19 of 19 items passed, 368 s
    PASS  slack        69 of 69 items passed, 396 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  frozen       7 of 7 items passed, 492 s
            note: placement: frozen.except allows 782 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  lvs          7 of 7 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 1043 s
    PASS  mutants      2 of 2 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1094 s
    PASS  rtl          7 of 7 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 1353 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_words_per_cycle=1 synth_cells=55702 die_area_um2=17053 core_area_um2=16460 cell_area_um2=9093.3 wire_length_um=3.2821e+05 power_mw=52.739 period_ns=0.678 setup_slack_ns=0.017742 hold_slack_ns=0.009596 ...
    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From its report: setup 17.7 ps at SS on 1.0's path
(``g_engine[2].u_engine.s[4][15]`` to ``g_sum[37]``), hold 9.6 ps at FF
(``g_engine[0].u_engine.drain[4]`` to the scan input of ``slot_valid[0]``,
a shift path of 1.0) and 26.3 ps at SS; frozen figures cells_added 1,277,
cells_removed 782, cells_resized 0, cells_moved 0, nets_rerouted 2,929;
mutants 30 of 30 and 18 of 20 in control (96 and 103 survive); coverage
598 of 598 lines and 216 of 217 branches; IR drop 1.4089% on VDD and
1.4124% on VSS; LVS 0 shorts and 0 of 68,068 nets open; the deck on 38 of
190 windows with 28,770 markers in the 14 rules that stock blocks break
too, not judged.

The release bars on R11's build, ``signoff run CONFIG --release`` for each
configuration::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pjc-freeze: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole run took 111 minutes with eight layout threads, beside a CI run
at six.

Own checks on the ECO's layout (``make freeze-checks``): SLVT 6,475 of
59,759 cells (10.8%); power at TT 60.8 mW at full load, 51.8% with one
engine of four, 69.0% with two of four, 3.4% idle; the shift through all 16
chains matched with the new lengths and parities; the four-state reset
simulation passed on the patched RTL and on the ECO's netlist.

Release commit
--------------

Release 1.1 is commit 9bb16b3, the first that carried its section in the
README. Its RTL, patch, constraints, flow scripts, tool part for the layout
and sign-off configurations are those of fde82f9. The commits between add
the internal-signal checks on the patched copy to the make files and CI
(30acb33) and the records and documents. The repository carries no tag for
it. ``runs/signoff.csv`` holds the figures of both configurations from R11.

Targets and results
-------------------

All figures come from R11 at commit fde82f9. The ECO's own figures
(cells_added, cells_removed, cells_moved, cells_resized, nets_rerouted)
are in the Targets section above.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result (R11, ECO)
   * - Frozen ports, pins, pin order, outline, placement, clock tree
     - unchanged but the named exceptions
     - passed; 782 removed gates and 18 new sinks excepted
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 678 ps
     - setup +17.7 ps (sign-off)
   * - Hold at SS and FF
     - met
     - +26.3 ps at SS, +9.6 ps at FF (sign-off)
   * - Modes and corners
     - ``func``, ``shift``, ``capture`` at SS and FF
     - slack 69 of 69 items passed
   * - Equivalence
     - routed netlist equal to the patched RTL
     - sign-off's equiv and rtl passed; the equivalence checker proves the
       ECO's routed netlist equal to the patched RTL with ``scan_en`` at 0
       in CI (``make equiv-freeze``)
   * - Outline
     - die at most 17,053.4 um2 (goal)
     - 184.680 x 92.340 um, unchanged
   * - SLVT share
     - at most 25%
     - 10.8%, 6,475 of 59,759 cells (own check)
   * - Static IR drop
     - 2.5% a rail
     - VDD 1.41% (9.86 mV), VSS 1.41% (9.89 mV)
   * - Idle power
     - at most 15% of full
     - 3.4% (own check)
   * - Partial power
     - at most 75% of full
     - 51.8% with one engine of four, 69.0% with two of four (own check)
   * - Full-load standard-cell power
     -
     - 60.8 mW at TT (own check); 84.4 mW with the SRAM figures, an estimate
   * - Scan
     - every chain shifts
     - 16 of 16 chains matched with their new lengths and parities (own
       check)

Closed
------

* The change in the specification and the interface description, reviewed
  before the RTL (findings F1 to F7, each with its covering test or run).
* The model and the bench first: the patched model and two freeze cases,
  bit-exact; the bench's freeze run (freeze and release under full load,
  a and g read back while frozen and moving again after, TONE_FREQ and
  TONE_GAIN writes while frozen, a tone enabled by the CTRL write that
  sets FREEZE), each reset alone while frozen in the reset runs, and an
  access in the first cycle after each reset ends. Mutants (30 of 30, 18
  of 20 in control) and coverage (100% of lines, 99.5% of branches) on the
  patched copy.
* The ECO stage from 1.0's final database, within its targets, signed off
  with SIGNOFF PASS, and the own checks on its layout.
* Control mutants 96 and 103: the project's internal-signal checks assert
  the engines' clock-gate window and the core's copy of the request in
  every bench run, and kill both, on release 1.0's RTL (``make
  internal_mutants``) and on the patched copy (``make freeze-internal``).

Open, with reasons
------------------

* The sign-off's mutants check still lists 96 and 103 as survivors, on both
  configurations. Its bench may not reach inside the design (a
  hierarchical reference or a ``bind`` fails its design check) and its
  mutants run a flattened copy, so the internal-signal checks that kill
  them are the project's own and run outside it. On the patched copy
  ``make freeze-internal`` passes 12 of 12 runs clean, mutant 96 is caught
  by all twelve runs and mutant 103 by banks, core_reset, tones, regmap and
  freeze. That target came after R11's commit, in 30acb33, and runs in CI.
* The freeze case hides which slot takes a write to a frozen tone and which
  frame takes the FREEZE clear, so that the comparison stays bit-exact
  without knowing the crossing's exact delay. Only the setting of FREEZE is
  pinned to its frame, by the ``freeze_edge`` case.
* The reset runs check that a and g stay unchanged and move again after the
  release, not their values against the model.
* ``cfg_freeze`` losing its reset cannot be seen at the ports, since the
  fabric resends CTRL before any tone is enabled after a core reset.
* The ECO's power runs of R11 played release 1.0's cases with FREEZE at 0.
  Full load with FREEZE set was measured later, in R12 on the same layout:
  61.1 mW, 100.5% of full load.
* Everything that stays open for release 1.0 (its record) stays open for
  1.1.

Building
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make freeze``
     - the patched copy, its synthesis, the ECO on 1.0's final database,
       its final stage and GDS in ``build/freeze``
   * - ``make freeze-checks``, ``make freeze-records``
     - the own checks on the ECO's layout, and the worst slack into the
       changed and new registers at each corner
   * - ``make freeze-internal``
     - the bench with internal-signal checks on the patched copy, and the
       two mutants that they kill
   * - ``make equiv-freeze``
     - the proof of the ECO's routed netlist against the patched RTL

CI runs the patched copy's bench, mutants and coverage, its internal-signal
checks, and the ECO through routing with its equivalence.
