Release 1.1: the adaptation freeze as an ECO
============================================

Release 1.1 adds FREEZE (CTRL bit 1) to release 1.0 as a functional ECO on
1.0's final database. ``eco/freeze.patch`` changes the RTL, the model, the
case generator and the testbench of a copy of the sources; make synthesizes
the copy, carries the fan-in cones of the changed and new registers into
1.0's ``final.odb`` (``scripts/eco_cones.py``, ``flow/freeze_eco.tcl``),
routes and repairs them with every start cell held, and runs 1.0's final
stage and views on the result in ``build/freeze``. The ECO is signed off by
``signoff/pjc_freeze.toml``, which includes the locked limits unchanged and
adds its own frozen table and targets.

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

Not checked or left open:

* The ECO's own power runs play release 1.0's cases, with FREEZE at 0.
* The window design of the freeze case hides which slot takes a write to a
  frozen tone and which frame takes the FREEZE clear; only the setting of
  FREEZE is pinned to its frame, by the ``freeze_edge`` case.
* The reset runs check that a and g stay unchanged and move again after the
  release, not their values against the model.
* ``cfg_freeze`` losing its reset cannot be seen at the ports, since the
  fabric resends CTRL before any tone is enabled after a core reset.
* Control mutants 96 and 103 survive the patched copy's sign-off mutants
  check as they do 1.0's. The internal-signal checks kill both on the
  patched copy too (``make freeze-internal``: 12 of 12 runs pass clean;
  mutant 96 caught by all twelve runs, mutant 103 by banks, core_reset,
  tones, regmap and freeze). That target came after R11's commit, in
  30acb33, and runs in CI.
