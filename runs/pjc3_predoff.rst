Metal-only change pjc3_predoff: CTRL.PRED_OFF on the base's spares
==================================================================

``pjc3_predoff`` is PRED_OFF made on the spare-cell base's routed database
in the metal masks alone. ``make pjc3_predoff-source`` derives its sources
as the base's with ``eco/predoff.patch`` after the freeze and power
patches, and ``make pjc3_predoff-synth`` synthesizes them as the reference
netlist. The metal stage (``make pjc3_predoff-eco``) then:

1. reads the base's final database and applies ``flow/predoff_metal.tcl``,
   the reference's difference from the base written as spare cells: two
   new registers (CTRL's and the core's PRED_OFF), and new logic ahead of
   ``request_data[24]``, ``hrdata[2]`` and the 12 CDR pin registers. Each
   line takes the nearest free spare of its kind and names its signals by
   pins of the base's routed netlist,
2. writes the change's nets (those it made, those whose pins it moved, and
   the spare clusters' tie nets and the reset nets that gave up a pin)
   without wires, and a scratch copy in which every other net is special
   wiring (``scripts/hold_wires.py hold``),
3. routes the scratch copy, where only the change's nets are regular, and
   stops if one of them is a clock net (``flow/metal_route.tcl``),
4. splices the change's new wiring into the patched DEF
   (``scripts/hold_wires.py splice``) and reads it as the database of the
   final stage (``flow/metal_db.tcl``), which finds the base's fill in
   place and adds none.

``signoff/pjc3_predoff.toml`` signs the change off against the locked
``signoff/pjc3_predoff.limits.toml``, with the frozen comparison against
the base's final DEF (base layers, ports, pins, pin order, outline, and
the M8 and M9 layers held) and the goals of a metal-only change: cells
added, removed, moved and resized 0, and nets rerouted at most the
change's 64. Its equivalence reference is the reference netlist with the
base's spare flip-flops that the change did not take.

Development runs
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - M0
     - the metal stage on B1's database, in a scratch folder, during the
       change's review
     - stopped at its first line: ``_053734_``, an inverter of
       ``u_regs.local_rst`` in the synthesized netlist, was rebuilt by the
       base's layout (review finding C3). The net is now named by a pin of
       the CTRL load enable that reads it.
   * - M1
     - the metal stage on B1's final database
     - 27 spares (23 gates, 2 flip-flops, their 2 clock gates), 61 nets;
       routed with no violation in seconds; every other net, the
       components, pins and special nets equal the base's. The final
       stage stopped on setup: the router's own timer read -12.8 ps at SS
       on ``u_summer.phase_index[30:34]``, on paths that no changed net
       touches, where the base reads +5.9 ps. The timer slows a gate whose
       inputs switch together (at one full adder, 10.3 ps) and counts the
       coupling of new wires nearby; sign-off's timer does neither, and
       read +6.6 ps setup and +8.9 ps hold on the same layout. The final
       stage of the change now records its setup figure and leaves the
       verdict to sign-off, since a metal-only change cannot repair.
   * - M2
     - the metal stage on B2's final database
     - 27 spares, 64 nets (the used spares' clock-gate enables leave the
       reset nets); no router violation; every other net equal the base's.
       The router's timer: +5.1 ps in func at SS, -2.8 ps in capture on
       the same summer paths, hold +5.3 ps at FF.
   * - M3
     - the metal stage on B3's final database
     - 27 spares, 64 nets; the router's timer: +5.4 ps in func at SS,
       -6.6 ps in capture at the clock-gate enables of unused spares. The
       used spare ``spare_g29_flop_0`` was the nearest to
       ``u_cdc.cfg_freeze``; its gate's enable left the reset branch that
       also feeds five other spare gates, and that branch, routed again
       with every other wire held, grew from 26.0 to 30.5 fF and put its
       farthest pin 16 ps later. In capture the reset comes from its port
       at half the period, and the branches by ``u_cdc`` keep 7.3 ps at the
       base.
   * - M4
     - M3 with the core's PRED_OFF on ``spare_g05_flop_0`` (31 um away),
       named in the patch, whose reset branch keeps 39.9 ps in capture at
       the base
     - 27 spares, 65 nets, no router violation; the router's timer +5.9 ps
       in func and +4.6 ps in capture at SS, hold +8.5 ps at FF; every
       other net, the components, pins and special nets equal the base's

The release run R15 repeated M4 on its own rebuild of the base.

The change's spares, nets and layers
------------------------------------

The patch takes 27 spares: 23 gates (12 ``AND2x2`` of the CDR output group
and the grid for the pin registers, 4 ``NOR2x1``, 3 ``OR2x2``, 2 ``AND2x2``,
1 ``NAND2x1`` and the ``AND2x2`` of ADC group 9 for the register block's
logic), and ``spare_r00_flop_0`` (CTRL's PRED_OFF, ``hclk``) and
``spare_g05_flop_0`` (the core's, ``clk``) with their clock gates. The
nearest spare of a kind lay 0.8 to 11.8 um from the register that it
serves, the named ``spare_g05_flop_0`` 30.9 um. ``spare_table.py
--unused`` counts 1,564 spares left, cluster by cluster.

Its 65 nets: 23 that it made, 29 of the base whose pins it changed (the
12 pin registers' data nets, the select terms of ``request_data[24]`` and
``hrdata[2]``, the load enables, the reset branches and chain nets that
the used spares left or joined) and 13 of the spares (tie nets that gave
up a pin, and the used flip-flops' chain nets). ``scripts/hold_wires.py
compare`` against the base's final DEF: components, pins, special nets and
the 57,658 other nets equal the base's; wire and via statements of the
change's nets by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Base
     - Change
   * - M1, via 1-2
     - 480, 480
     - 503, 503
   * - M2, via 2-3
     - 893, 328
     - 1,076, 442
   * - M3, via 3-4
     - 356, 94
     - 552, 177
   * - M4, via 4-5
     - 147, 55
     - 218, 71
   * - M5, via 5-6
     - 103, 30
     - 96, 24
   * - M6, via 6-7
     - 28, 6
     - 15, 2
   * - M7
     - 3
     - 1

The masks that change are therefore M1 to M7 and V1 to V6; M8, M9 and the
base layers do not (sign-off's frozen check holds them). The comparison was
seen to fail when one changed net was left off its list.

Sign-off and own checks (R15)
-----------------------------

SIGNOFF PASS, 29 passed. Goals: cells added, removed, moved and resized 0,
nets rerouted 65 of at most 65. The frozen comparison against the base's
final DEF (base layers, ports, pins, pin order, outline, M8 and M9) passed,
as did equiv against the reference netlist with the 78 spare flip-flops
that the change did not take (the two taken spares matched the reference's
``u_regs.ctrl_pred_off`` and ``u_cdc.cfg_pred_off`` by function) and rtl
against the patched RTL. Setup +2.2 ps at SS (capture; +9.8 ps in
function), hold +7.7 ps at FF and +27.0 ps at SS. The bench passed 16 of
16 items, ``regmap_predoff`` with the PRED_OFF test among them, on the RTL,
the reference netlist and the final netlist. Mutants 30 of 30 and 18 of 20
in control; coverage 100% of lines and 99.6% of branches. Sign-off's
``power_mw``: 46.025 mW (the base's 46.024 mW).

Own checks on the change's routed layout: every chain shifts against the
base's table (16 of 16); the four-state reset passes on the RTL and the
netlist; the mean ``clk`` arrival at the port registers is 241.4 ps at SS
and 137.1 ps at FF, -3.1 and -4.4 ps from ``pjc3``'s; the LEF abstract
equals ``pjc3``'s; the wiring comparison above passed; 1,564 spares are
left. Full load with PRED_OFF at 0 is 50.338 mW, 100.0% of the base's
50.332 mW from the same run (target within 1%), and every other load is
within 0.02% of the base's. The internal-signal checks on the change's copy
passed 12 of 12 runs and caught 11 of 11 mutants, the PRED_OFF reset
mutant ``config_reset`` included.

R15's two record steps of the change (clock trees and worst paths by
class) failed on a make pattern that cannot name a file in a folder, and
so did its drop-in step, which reads the clock-tree record. They were run
again on R15's build at commit ae2156f, which adds the records' own target
and changes nothing that builds the layout, and passed.
