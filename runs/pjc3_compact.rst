Compact derivative pjc3_compact: the power revision with spares in a smaller outline
======================================================================================

``pjc3_compact`` lays out ``pjc3_lp``'s function with ``pjc3_spare``'s spare
cells and ECO reserve, and with region gates over the spare clock gates, in
an outline of 290 rows of 2,940 sites (die 160.920 x 80.460 um,
12,947.6 um2, 88.9% of ``pjc3``'s). Its synthesis is ``pjc3_lp``'s netlist
with the top module renamed and nothing else (46,681 cells, 7,552
registers). Every run used eight layout threads.

.. image:: pjc3_compact_final.png
   :width: 800

*Run C2's final layout: cells grey, macros blue, spares red, region cells
(reset register, inverter, region gate and tie-high of each region) green.*

Development runs
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Placement setup (ps), on global routes
     - Final setup at SS, hold at FF (ps)
     - Utilization at the floorplan, placement, final stage
     - Outcome
   * - C0
     - ``pjc3_lp``'s netlist in the outline, no spares, placement density
       0.78
     - +12.6, +10.6
     - +5.4, +9.2
     - 70.6%, 72.1%, 74.1%
     - no overflow, routed with no violation
   * - C1
     - spares, region gates and the 45 ps reserve, density 0.84
     - -33.3
     - not reached
     - 70.6%, 73.5%
     - the placement stage stopped on setup
   * - C2
     - as C1 at density 0.78
     - +12.0, +10.6
     - +5.6, +8.6
     - 70.6%, 73.6%, 75.3%
     - no overflow, routed with no violation; sign-off passed every check
       but the record

C0, the congestion trial. ``pjc3_lp``'s netlist was placed and globally
routed once in the outline with the macros, pins and supply grid of the
level, before the spare plan was fixed, and then finished to see the final
stage's density. The router's summary after the placement's global route:

::

    M2   22.59%   M3   27.43%   M4   38.09%   M5   14.47%   M6   36.81%   M7   14.41%   (usage)
    Tightest area (91.2, 20.5) (93.5, 22.8) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

By band, from the router's grid cells (tracks used over tracks available,
which here also count the supply rails and pins, so they read higher than
the router's summary):

.. list-table::
   :header-rows: 1

   * - Band
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Cells over 90%
     - Over 100%
   * - south strip
     - 71.8%
     - 48.3%
     - 58.3%
     - 40.8%
     - 66.2%
     - 44.2%
     - 954
     - 0
   * - south
     - 72.7%
     - 57.9%
     - 68.2%
     - 44.7%
     - 68.9%
     - 48.3%
     - 12,251
     - 0
   * - north
     - 66.7%
     - 53.1%
     - 58.7%
     - 44.5%
     - 58.0%
     - 48.3%
     - 9,239
     - 0

The south band, with the two bank rows and the interpolator's logic around
them, is the busiest, and M2 and M4 the fullest layers. No grid cell is
over its capacity. The layout picture shows the cells spread evenly round
the macros with the hold room beside the SRAM pins nearly empty.

Row density by band, cells (taps included, fill left out) over the rows
outside the macros and halos:

.. list-table::
   :header-rows: 1

   * - Band
     - Rows (um2)
     - C0 placed
     - C0 final
     - C2 placed
     - C2 final
   * - south strip (1.08 to 8.91 um)
     - 1,243.1
     - 78.6%
     - 80.8%
     - 80.5%
     - 82.3%
   * - south (8.91 to 40.23 um)
     - 3,678.4
     - 74.9%
     - 77.6%
     - 76.5%
     - 78.9%
   * - north (40.23 to 79.38 um)
     - 5,221.0
     - 73.3%
     - 75.5%
     - 75.2%
     - 77.2%
   * - total
     - 10,142.5
     - 74.5%
     - 76.9%
     - 76.3%
     - 78.4%

The plan expected 83.6%, 79.6% and 77.2% at the final stage with the spares
(78.9% in all). The strip ended 1.3 points below, the other bands as
expected.

C1, density 0.84. The review of the plan found that the hold room beside
the SRAM pins (576 um2 of rows) stays nearly empty, so that C0's density of
0.78 bound the placer outside it, and the plan moved to 0.84 to leave the
placer room above the fill with spares. The placement stage stopped:

::

    g_engine[0].u_engine.a_sum[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  620.70  653.99  -33.30 (VIOLATED)
    g_engine[0].u_engine.a_carry[31]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)  635.02  653.26  -18.23 (VIOLATED)
         1    3.5  129.0  128.8  412.4 v _067972_/SN (FAx1_ASAP7_75t_L)
    Check setup: fail, 4 end(s) miss setup on estimates from placement, with ideal clocks; the worst slack is -33.2954 ps

The worst path runs through five full adders of engine 0's carry-save
adder, and the first of them drives 3.5 fF at 129 ps of slew. The full
adders come in one drive, which sizing cannot speed up, so the path
follows the placement of that adder alone, and at 0.84 the placer spread
it further than at 0.78. C2 went back to 0.78 with nothing else changed.

C2, the base. With the spares and region cells, the placement met setup at
+12.0 ps (+10.6 ps on global routes) with no overflow, and the same grid
cells as in C0 at 100% and none over. The final stage met setup at +5.6 ps
(SS) and hold at +8.6 ps (FF) on extracted parasitics with 52,006 cells,
1,378 hold buffers and 376 SLVT cells (0.7%). A sign-off run on it passed
28 checks and failed only the record, which a run without ``--record``
cannot write: setup +9.5 ps, hold +5.5 ps, die 12,948 um2, sign-off power
45.464 mW.

Spare plan against the built base
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built (C2)
   * - grid clusters, reach
     - 72 on 12 x 6 tiles of 13.23 x 13.05 um, every point within 10 um
     - 72, every standard-cell point within 7.8 um of one; none added
   * - port groups
     - ``cdr_in``, ``cdr_out``, ADC, equalizer, up to eight bits each
     - 2 + 2 CDR groups (56 cells), 16 ADC groups (143), 19 equalizer
       groups (164)
   * - register-block clusters
     - 2 on ``hclk``
     - ``r00``, ``r01``, 38 cells each and their region cells
   * - spares
     - 1,591
     - 1,591, 80 of them flip-flops
   * - regions
     - 12 on ``clk``, 2 on ``hclk``, four cells each
     - 14 region gates over 80 spare clock gates, 56 region cells
   * - spare table
     - generated and committed
     - ``pjc3_compact_spares.tsv``, 1,647 rows (spares and region cells)

Enables, reserve and the region trial
-------------------------------------

The enables of the spare clock gates and the region gates, on C2's routed
layout at SS with sign-off's parasitics (``make pjc3_compact-spares``):

::

    94 enables, 0 with less than 20 ps in function or capture
    spare_k07_region_gate            k07             348.2      348.2     (the least, a region gate)
    spare_g52 ... spare_g71 gates                    404 to 441            (spare gates on clk)
    spare_r00_region_gate            r00            2250.7     2250.7     (hclk)

The timer gives a pin's worst slack over the scenes that are loaded, so
both columns read the worse of function and capture. In capture the reset
port's half-period budget now ends at the region registers' data inputs,
which need only meet setup:

::

    spare_k11_region_copy                  12.3      (the least)
    spare_k07_region_copy                  13.8
    spare_k00_region_copy                  15.3
    spare_r00_region_copy                1063.2
    14 region registers, 0 short of setup

The trial ties region k07's gate open by its tie-high and takes one spare
gate (``spare_g33_gate_0``) off the region's enable net, as a change that
took its flip-flop would, and times the region's other enables again:

::

    gate                              extracted       cost   trial_ps
    spare_g34_gate_0                      404.8      -10.0      414.9
    spare_g45_gate_0                      402.6       -9.4      412.0

The enable net loses two loads and its other enables gain about 10 ps. The
same check on ``pjc3_spare``'s R15 base, whose spare gates hang on the reset,
reports 38 of its 80 enables under 20 ps (7.3 ps the least), as release
1.5's change found.

The reserve trial (``scripts/reserve_trial.tcl``) puts a spare ``AND2x2``
ahead of the worst register of each bank:

::

    cdr_out  u_summer.cdr_pred_phase\[11\]$_DFF_P_   spare_cdr_out01_AND2x2_0    0.0   183.9   26.2   157.8
    cdr_in   u_gcf.error_transport\[6\]$_DFF_P_      spare_cdr_in01_AND2x2_6     0.9   171.9   27.9   144.1
    adc      u_interp.word\[15\]$_DFFE_PP_           spare_adc01_AND2x2_1        1.6   127.5   23.9   103.6
    eq       u_interp.eq_data\[69\]$_DFFE_PP_        spare_eq08_AND2x2_0         3.7   395.1   26.7   368.5
    config   u_cdc.cfg_tone_enable\[7\]$_DFFE_PP_    spare_g40_AND2x2            3.8   282.8   23.7   259.1
    regs     u_regs.hrdata\[20\]$_DFF_P_             spare_r00_AND2x2_2          0.8   272.3   20.4   251.9
    reserve trial: every bank keeps at least 0 ps of setup with a spare gate

Worst paths by class
--------------------

At SS in function with propagated clocks on extracted parasitics, C2
against ``pjc3_spare`` in R15 (``make pjc3_compact-paths``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``pjc3_compact`` (ps)
     - ``pjc3_spare`` (ps)
   * - ADC
     - 29.5
     - 46.7
   * - equalizer
     - 16.7
     - 44.2
   * - CDR inputs
     - 5.6
     - 24.2
   * - CDR outputs
     - 42.8
     - 40.2
   * - SRAM inputs
     - 9.4
     - 9.0
   * - SRAM outputs
     - 202.2
     - 205.5
   * - engines
     - 5.9
     - 6.3
   * - comb
     - 6.7
     - 6.4
   * - summer
     - 6.6
     - 6.6
   * - interpolator
     - 6.1
     - 5.9
   * - register block
     - 272.3
     - 219.7
   * - other
     - 6.3
     - 6.7

The core classes end at the threshold recovery's margin in both. The port
classes lose room: the compact tree reaches the registers 12 ps earlier,
so the input and output budgets, which count from the mean register
arrival, move with it, and the CDR inputs' hold buffers take part of the
rest. The worst CDR input path is the design's worst at +5.6 ps.

Own checks
----------

On C2's routed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization, with the level's bounds
     - 70.6% at the floorplan (at most 72%), 73.6% placed (76%), 75.3%
       final (78%)
   * - row density by band, at most 85%
     - 82.3%, 78.9%, 77.2% at the final stage
   * - pin order and layers along each edge against ``pjc3``'s final DEF
     - 127 west, 145 east, 26 north, 124 south, in order
   * - SLVT
     - 0.7%
   * - scan shift through every chain against the level's chain table
     - 16 of 16 chains match (15 on ``clk`` of 499 or 500 stages, one on
       ``hclk`` of 152), with the spare and region flip-flops
   * - four-state reset, RTL and netlist
     - passed
   * - clock arrival at the port registers beside ``pjc3``'s (R15)
     - 235.4 against 244.5 ps at SS (-9.1), 135.8 against 141.5 ps at FF
       (-5.7); mean register arrival -12.2 and -8.3 ps
   * - enables of spare and region gates, and the region trial
     - 348 ps and more; 412 ps and more after the trial
   * - reserve trial
     - 103.6 to 368.5 ps left
   * - placement reach of the grid clusters
     - 7.8 um

Power
-----

Standard-cell power at TT from the own check's simulations of C2, beside
``pjc3_lp``'s and ``pjc3_spare``'s of R15 (whose layouts R16 rebuilds):

::

    load            revision mW  reference mW  of reference  of ref. full  of own full  beside mW  of beside
    full                 50.012        49.615        100.8%        100.8%       100.0%     50.332      99.4%
    frozen full          38.355        37.905        101.2%         77.3%        76.7%     38.645      99.2%
    one of three         31.568        31.316        100.8%         63.6%        63.1%     31.960      98.8%
    two of three         39.851        39.531        100.8%         80.3%        79.7%     40.237      99.0%
    idle                  1.870         1.895         98.7%          3.8%         3.7%      2.481      75.4%
    PASS full load at most 1% above the reference's full load: 100.8%
    OPEN (pending) frozen full load at most 1% above the reference's frozen full load: 101.2%
    PASS idle at most 15% of the revision's full load: 3.7%
    PASS one engine of three at most 75% of the revision's full load: 63.1%

The region gates do what they were for: idle falls below ``pjc3_lp``'s, and
the spares' clock gates, which cost 0.22 mW in ``pjc3_spare``, now draw
nothing at full load. The frozen target is missed by 0.2 points. By
instance at full load against ``pjc3_lp``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3_compact`` (mW)
     - ``pjc3_lp`` (mW)
     - Difference
   * - clock tree leaf buffers (283 and 263)
     - 2.984
     - 2.779
     - +0.205
   * - hold buffers (1,378 and 1,156)
     - 0.404
     - 0.333
     - +0.071
   * - functional clock gates
     - 4.602
     - 4.558
     - +0.044
   * - upper clock buffers (81 and 50)
     - 0.495
     - 0.458
     - +0.037
   * - spares and region cells
     - 0.033
     - none
     - +0.033
   * - root buffer
     - none
     - 0.013
     - -0.013

R16 rebuilt C2's final DEF byte for byte, and its power check gave the
same figures. The cost of reopening each region at full load, from
``scripts/region_power.tcl`` on R16's build (the region gate, the buffer
under it and its spare gates, open against closed):

::

    region  spare_gates  tree_cells  region_cells_mw  closed_mw  open_mw  reopening_mw
    k00     6            1           0.0025           0.0007     0.0347   0.0341
    k07     6            1           0.0025           0.0006     0.0361   0.0355
    k11     6            1           0.0025           0.0006     0.0342   0.0335
    r00     4            1           0.0007           0.0002     0.0069   0.0067

Every ``clk`` region costs 0.034 to 0.035 mW to reopen (0.07% of full
load), above the plan's 0.03 mW, and each ``hclk`` region 0.007 mW. A
change that reopens one ``clk`` region stays well within the 1% that the
targets leave a change.

The spares' and regions' share, from ``scripts/spare_power.py``:

::

    spare clock gates                                80       0.0000        0.0000      0.0002    0.0002
    spare flip-flops                                 80       0.0001        0.0000      0.0002    0.0003
    other spares                                   1431       0.0000        0.0000      0.0015    0.0015
    region cells (register, inverter, gate, tie)     56       0.0309        0.0000      0.0001    0.0310
    their share of 112 clock nets (by pins)                                 0.0522                0.0522
    spares and region cells in all                                                                0.0852  (0.17% of 50.012 mW)

The rest of the rise is the tree and the hold repair. The region gates
and their registers hang high in the tree (three buffers below the root,
about 115 ps at SS), since the tree builder balances the spare flip-flops
two gates below them with the registers, and that took 31 more buffers
above the leaves than ``pjc3_lp``'s tree. The hold repair put in 222 more
buffers than ``pjc3_lp``'s; before it, 194 port endpoints stood at or below
the repair margin at FF, against 129 in ``pjc3_spare``, with the earlier
tree. The miss stays pending (see the release
record); hanging the region gates on leaf nets after the tree, as the SRAM
clock pins are, would save most of those buffers and cost hold buffers on
the shift paths into the spare flip-flops.

Checks seen to fail
-------------------

- The floorplan check's pin order, against a copy of ``pjc3``'s final DEF
  with ``adc_data[0]`` and ``adc_data[1]`` swapped, and its final
  utilization bound at 70%: ``FAIL pin order``, ``FAIL utilization (final):
  74.1% ... at most 70%``.
- The band bound at 80% on C0's final layout: ``band_figures: over the
  bound of 80%: strip 80.8%``.
- The enable check on ``pjc3_spare``'s R15 base: ``38 enables short of
  20.0 ps``.
- The final stage's check of nets named as instances, on C2's ECO database
  with the region register's output net renamed as the register: ``nets
  named as instances: spare_k00_region_copy``.
- Release 1.5's placement reach check, on ``pjc3_spare``'s R15 placement
  with grid cluster ``g30`` removed: ``spares: 71 grid clusters, every
  standard-cell point within 10.4 um of one`` and ``standard cells stand
  10.4 um from the nearest grid cluster``.
- The synthesis input check, with ``constraints/pjc_level.tcl`` taken off
  the stamp's list: ``the synthesis read constraints/pjc_level.tcl, which
  its stamp does not cover``.

Not checked
-----------

- A metal-only change on this base was not made. The metal stage ties a
  region gate open when it takes a spare flip-flop under it, and the
  equivalence reference follows an opened region, but neither was run on
  a change.
- Region cells are left to the tree builder's sizing and are not restored
  to the plan's cells after the tree as the spares are; the spare table
  records what was built.
- The review found that three grid clusters start about 1 um inside a
  state regfile's halo and are legalized into its hold room, since the
  spare plan's move off a macro falls 4 um short; that code is shared with
  ``pjc3_spare`` and was kept, and the layout was not searched for them.
