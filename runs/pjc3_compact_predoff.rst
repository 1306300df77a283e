Metal revision pjc3_compact_predoff: CTRL.PRED_OFF on the compact base, in seven masks
======================================================================================

``pjc3_compact_predoff`` is PRED_OFF made on ``pjc3_compact``'s routed
database in the metal masks alone, as ``pjc3_predoff`` made it on
``pjc3_spare``. ``make pjc3_compact_predoff-source`` derives its sources as
the base's with ``eco/predoff.patch`` after the freeze and power patches,
under the base's top module name, and ``make pjc3_compact_predoff-synth``
synthesizes them as the reference netlist. The base's synthesized netlist
is ``pjc3_spare``'s under another name, so the patch of spare cells is
release 1.5's, ``flow/predoff_metal.tcl``, which takes the nearest spare on
a base with region gates and adds the ``NAND2x1`` of the ``k02`` region
gate's enable there. The metal stage (``make pjc3_compact_predoff-eco``)
then:

1. reads the base's final database, applies the patch, moves the two
   region gates' enables and writes each changed net's pins as kept, lost
   or gained with their shapes (``flow/metal_eco.tcl`` with
   ``PJC_METAL_KEEP``),
2. writes a scratch copy in which every other routed net is special
   wiring; each net that the patch made is left to route whole, and each
   touched net keeps its base wiring, cut back from the pins that it lost
   but never on M5 and above, V4 and above or the M4 pad under a V4 via,
   with a tap on the kept wire for the pins that it gained
   (``scripts/hold_wires.py hold --pins --layers M2-M4``),
3. routes the scratch copy on M2 to M4 (``flow/metal_route.tcl`` with
   ``PJC_METAL_LAYERS``),
4. splices the new pieces into the patched DEF, trims any kept wire left
   past a tap back to its fork (``hold_wires.py splice``), reads it as the
   final stage's database and runs the router's rule check on it
   (``flow/metal_db.tcl``), and
5. compares the result with the base: every other net, the components,
   pins and special nets equal; shapes added and removed by layer, the
   masks that change, M5 to M9 and V4 to V8 held, every pin of the changed
   nets connected, and every dead end on them either forced by the held
   layers or a failure (``hold_wires.py compare --held``).

``signoff/pjc3_compact_predoff.toml`` signs it off against the locked
limits, with the frozen comparison against the base's final DEF (base
layers, ports, pins, pin order, outline, and M5 to M9 with V4 to V8 held)
and the goals of a metal-only change: cells added, removed, moved and
resized 0, nets rerouted at most the change's 66. Its equivalence
reference is the reference netlist with the base's spare flip-flops that
the change left and the region cells as laid out, the two opened region
gates on the reference's own nets for their enables
(``scripts/spare_reference.py --opened``).

Room for the crossing net (plan)
--------------------------------

``make pjc3_compact_predoff-track-room`` on the base's final DEF (R16's,
which the development runs rebuilt byte for byte), M3 in the column from
x 87.8 to 91.1 um between the RAMs of interpolator pairs 4 and 5:

::

    band      from_um    to_um  tracks    used   free
    strip       1.080    8.910      92   27.5%      2
    south       8.910   40.230      92   24.1%      0
    north      40.230   79.380      92   26.5%      0
    span 20.500 to 44.000 um: 0 of 92 tracks free over the whole span
    crossing the span takes 2 pieces of free track: x 89.433 from 20.50 to 41.48, x 91.053 from 41.48 to 44.00

Over x 73 to 91 um, with the pair 4 RAM's box counted as blocked, M3 use is
37.7% in the south band and 31.1% in the north. The script stops when the
span cannot be crossed, as it did over x 75 to 85 um from y 35 to 39 um,
inside the RAM (``no track is free at y = 35.000 um``, rc 1).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - T1
     - the router given the touched nets' kept wiring as their regular
       wiring with all their pins, on a copy of R16's ``pjc3_spare`` base
       with release 1.5's patch
     - dropped: the detailed router tore up and rerouted the kept wiring
       (31 of 32 kept shapes on ``_044473_``) and rerouted tie nets that
       gained nothing
   * - T2
     - the kept-wiring mode (cut, taps, splice) on the same copy
     - 23 nets routed whole, 42 kept (29 tapped), 466 um of new wire
       against 963 um for release 1.5's full reroute; the 189 shapes of the
       14 touched nets with wiring on M5 and above all stayed; changes on
       M1 (via pads), V1 to V3 and M2 to M4 only; rule check 0; 0 open
       pins. The layout tool's wiring check found 8 dead ends (six on the
       held stack of ``net2168``, two M4 remainders past a tap), which
       led to the dead-end check and the trim. Release 1.5's change, run in
       its own mode on the same copy before and after, wrote the same
       files as R16 (cmp)
   * - D1
     - the metal stage on the compact base (commit 1395cc6)
     - stopped in the region move: a bracket left the test of the region
       gate's current enable unparsed (fixed in 61f017b)
   * - D2
     - the same with the fix
     - 28 spares, 66 nets, routed in seconds, rule check 0, masks M1 V1
       M2 V2 M3 V3 M4, 0 open; the wiring comparison failed on one dead
       end, ``_044469_`` on M3, 0.039 um past its tap
   * - D3
     - the same with the trim (2bbac39), to the final stage, views,
       sign-off and own checks
     - trim of ``_044469_`` (0.039 um of M3); 1 dead end, held (below);
       router's timer +5.7 ps at SS in function; sign-off 29 passed,
       only ``record`` failed, which only a recording run writes; every own
       check passed (below)
   * - R17
     - the release run (release_1_7.rst)
     - final DEF equal to D3's; SIGNOFF PASS, 29 passed, and
       ``--release`` PASS, 30 passed; every own check and power figure
       below as in D3

Spares, nets and layers
-----------------------

The patch took 28 spares (``metal_eco.log``): 12 ``AND2x2`` for the CDR
bits (9 in ``cdr_out00`` and ``cdr_out01`` within 4.3 um of their
registers; bits 9 to 11 took ``spare_g41_AND2x2`` and
``spare_cdr_out00_AND2x2_10`` and ``_12``, 8.5 to 11.7 um away, once the
bank's nearer ones were gone), 11 gates of the two registers' data, the
request select and the read-back (in ``g06``, ``g18``, ``g30``, ``eq06``,
``r00`` and ``r01``), the ``NAND2x1`` of the ``k02`` enable
(``spare_g18_NAND2x1``, 6.0 um from ``u_cdc.local_rst``), and two
flip-flops with their gates: ``spare_g18_flop_0`` for ``cfg_pred_off``
(7.7 um from ``cfg_freeze``) and ``spare_r00_flop_3`` for
``ctrl_pred_off`` (2.4 um from ``ctrl_freeze``). The stage opened
``k02`` on ``predoff_config_region`` and ``r00`` on ``_021605_``.

The change's 66 nets: 24 that the patch made, routed whole, and 42 touched
nets that kept their wiring (31 with a tap, 16 with base wiring above M4,
which stayed). The router laid 385 um of new wire (M2 43, M3 193, M4 148)
and 402 vias (V1 76, V2 161, V3 165). Shapes of all nets against the base
(``hold_wires.py compare``):

::

    layer       added  removed   (wire segments, patches and vias of all nets)
    V1             76       52
    M2            128       15
    V2            160       28
    M3            174       23
    V3            160        6
    M4             90        1
    compare: masks changed: M1 V1 M2 V2 M3 V3 M4
    compare: pins of 66 changed nets checked for opens, 0 open
    compare: dead end spare_k02_region_enable M4 (87.957, 20.556) held: stub reaches M5 M6 M7 V4 V5 V6, 13 pieces and 14.052 um of wire up to a fork at M4 (88.353, 7.020)
    compare: components, pins, special nets and 57782 other nets equal the base's

M1 changes only by the pads of new and removed V1 vias. The one dead end is
the region enable net's branch to ``spare_g18_gate_0``, which gave up both
of its pins there: its M7 run and via stack down to the M4 pad stay, as
the held layers force, unloaded, 14.1 um long. The layout tool's own
wiring check lists the same stub as 13 ends.

The crossing net ``spare_g18_flop_0_scan_out`` (the core register's
inverted output, which keeps its chain net) climbs on M3 between the two
RAMs and turns west on M4 to the bank (``runs/pjc3_compact_predoff_change.png``).

Spares left by cluster (``spare_table.py --unused``): 1,563 of 1,591;
``cdr_out00`` 10 of 17, ``cdr_out01`` 5 of 9, ``g18`` 12 of 16, ``r00`` 32
of 38, ``r01`` 35 of 38, ``g06``, ``g30`` and ``g41`` 15 of 16, ``eq06``
8 of 9, every other cluster whole; region gates opened: ``k02`` and
``r00``, both on enables.

Enables and timing
------------------

The capture and function slack at SS of every spare gate's and region
gate's enable on the change's layout (``scripts/enable_slack.tcl``, D3):
94 enables, none under 20 ps. The moved ones:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Slack at SS (func and capture)
   * - ``spare_g18_gate_0``
     - core configuration load enable (``_043336_``)
     - 77.5 ps
   * - ``spare_k02_region_gate``
     - ``predoff_config_region``: local reset or state[1]
     - 343.6 ps
   * - ``spare_r00_gate_3``
     - CTRL load enable (``_021605_``)
     - 440.3 ps
   * - ``spare_r00_region_gate``
     - CTRL load enable (``_021605_``)
     - 439.8 ps

The review estimated that ``k02``'s gate on the load enable itself would
keep about 1 ps (V1), which the superset avoids; the used gate on the load
enable keeps 77.5 ps where the estimate gave 31.9 ps.

Own checks
----------

On D3's routed layout (``make pjc3_compact_predoff-checks``,
``pjc3_compact_predoff-dropin``, ``-power-targets``, ``-change-power``):

- clock arrival at the port registers: 235.5 ps at SS and 135.8 ps at FF
  against the base's 235.4 and 135.8 ps (at most 1 ps apart);
- LEF abstract equal to the base's; outline, pins and pin order per edge
  equal to the base's (127 west, 145 east, 26 north, 124 south);
- wiring and vias by layer as above, with M5 to V8 held;
- chains: all 16 shift against the base's chain table, with the taken
  spares in their places (499 and 500 stages on ``clk``, 152 on
  ``hclk``);
- four-state reset of RTL and netlist: 359 core and 95 fabric cycles
  checked;
- SLVT 376 of 52,006 cells (0.72%); utilization 70.59% at the floorplan
  (the base's);
- enables as above; spares left by cluster as above.

New checks seen to fail once: ``track_room.py`` inside the RAM (above);
``check_floorplan.py --changed`` on a copy of the change's DEF with
``cdr_pred_phase[0]`` and ``[1]`` swapped (two pin faults and the north
edge's order, rc 1); ``hold_wires.py compare --held`` on T2's result with
one M5 segment moved (``held layer M5 changes``, rc 1) and on it with a
0.18 um M2 stub added to a new net (a fault dead end, rc 1); the rule check
of ``metal_db.tcl`` with one M3 segment moved (2 violations, stops);
``check_power_revision.py --targets metal`` on ``pjc3_compact`` against
``pjc3_lp`` (frozen full load 101.19%, rc 1); ``spare_reference.py
--opened`` naming a pin that the reference lacks, and naming ``k02`` as
opened on the base, whose gate is on its region's enable (both rc 1).
Probes of the metal stage on the compact base in a scratch folder: a
second register in an opened region on another enable stops the stage
(``region k02 is already open on _043336_``); ``free_region k05`` ties the
region to its tie-high; a constant from a tie cell on a held tie net
connects (it failed with ODB-0373 before c449433).

Power
-----

At TT with PRED_OFF at 0, beside the base's power of the same activity
(D3 against the base as rebuilt, equal to R16's):

::

    load            revision mW  reference mW  of reference  of ref. full  of own full
    full                 50.018        50.012        100.0%        100.0%       100.0%
    frozen full          38.361        38.355        100.0%         76.7%        76.7%
    one of three         31.573        31.568        100.0%         63.1%        63.1%
    two of three         39.856        39.851        100.0%         79.7%        79.7%
    idle                  1.871         1.870        100.0%          3.7%         3.7%
    PASS full at most 1% above the reference's (+0.0062 mW): 100.01%
    PASS frozen full at most 1% above the reference's (+0.0064 mW): 100.02%
    PASS one of three at most 1% above the reference's (+0.0054 mW): 100.02%
    PASS idle at most 1% above the reference's (+0.0006 mW): 100.03%
    PASS idle at most 15% of the revision's full load: 3.74%
    PASS one engine of three at most 75% of the revision's full load: 63.12%

Item by item at full load (``scripts/change_power.py``):

::

    item                                                            cells  internal mW  switching mW  leakage mW  total mW
    spares taken (cells and their new nets)                            28      +0.0025       +0.0011     -0.0000   +0.0035
    opened regions k02, r00 (region cells, tree, other spares)         26      -0.0000       +0.0000     +0.0000   -0.0000
    drivers of touched nets (new pieces and pins)                      29      +0.0000       +0.0004     +0.0000   +0.0004
    rest of the layout                                              84633      +0.0001       +0.0022     +0.0000   +0.0023
    the change in all                                                          +0.0025       +0.0037     -0.0000   +0.0062
    region k02: gate, tree and spares 0.0006 mW on its new enable; tied open instead: 0.0355 mW (+0.0350 mW)
    region r00: gate, tree and spares 0.0002 mW on its new enable; tied open instead: 0.0069 mW (+0.0067 mW)

At idle the change costs 0.0006 mW in all, all of it in the rest of the
layout's switching, with the same region figures. The new gates switch
with the sum at full load and are still at idle. No window of the power
workload applies a configuration or serves a request, so the opened
regions are measured closed on their enables; tied open they would cost
0.0350 and 0.0067 mW, together 2.2% of idle. The rest of the layout's
0.0023 mW at full load is the CDR pin registers and the nets near the
change, whose input slews and couplings moved with the new wiring.
