Power breakdown of pjc3 for pjc3_lp
===================================

The routed ``pjc3`` layout of the release run R13 draws 51.1 mW of
standard-cell power at full load over the case window, and 9.56 mW averaged
over sign-off's whole workload run. This record splits both by group and by
unit, accounts for the gap between them, and sizes the power that a frozen
slot spends without need. Every figure is in mW at TT.

Runs and inputs
---------------

.. list-table::
   :header-rows: 1

   * - Column
     - Run
     - Activity
   * - full, frozen, partial, idle
     - own check on R13's pjc3 layout (``final.def``, ``final.spef``),
       ``scripts/power_instances.tcl``
     - gate-level ``NAME.pins.saif`` of the own power check, case window
       (2,056 ns, idle 696 ns)
   * - sign-off
     - sign-off's power run of the same layout, its ``instances.tsv``
     - RTL-level activity averaged over the whole workload run (13,593 ns)

The tables come from ``scripts/power_breakdown.py`` with the final netlist
``final.v``. The full-load per-instance total (136.327 mW with macros)
equals the own check's ``workload.rpt`` (1.363271e-01 W).

The clock share of a flip-flop was taken from a second pass in the same
session, in which every pin of every flip-flop and clock gate except CLK
and GCLK was set to zero activity. The internal power that remains is what
the clock pin alone causes. Sign-off's table has no such pass, so its
flip-flop clock share is an estimate: the energy per CLK transition of each
flip-flop from the own full-load pass, times that flip-flop's CLK activity
in sign-off's annotation.

By group
--------

Clock, sequential, combinational and hold buffers are internal plus
switching power. Leakage of the standard cells is listed by threshold.
Macros are the Liberty power of the SRAMs and regfiles, which the own check
reports beside its standard-cell figure.

.. list-table::
   :header-rows: 1

   * - Group
     - full
     - frozen
     - partial
     - idle
     - sign-off
   * - clock tree buffers (``clkbuf_*``, ``sram_clock_*``)
     - 4.264
     - 4.264
     - 2.987
     - 1.161
     - 1.492
   * - clock gates (ICG)
     - 4.512
     - 4.512
     - 2.986
     - 0.065
     - 0.762
   * - flip-flop clock pins
     - 10.266
     - 10.266
     - 6.698
     - 0.189
     - 1.745 (estimate)
   * - sequential, less clock pins
     - 10.077
     - 10.034
     - 6.869
     - 0.110
     - 1.814
   * - combinational, less hold buffers
     - 21.592
     - 21.729
     - 12.464
     - 0.278
     - 3.500
   * - hold buffers
     - 0.286
     - 0.295
     - 0.163
     - 0.108
     - 0.134
   * - leakage LVT / RVT / SLVT
     - 0.035 / 0.002 / 0.043
     - 0.035 / 0.002 / 0.045
     - 0.037 / 0.002 / 0.039
     - 0.039 / 0.002 / 0.036
     - 0.043 / 0.002 / 0.071
   * - standard cells
     - 51.075
     - 51.181
     - 32.246
     - 1.989
     - 9.563
   * - macros (Liberty)
     - 85.252
     - 85.252
     - 53.512
     - 37.641
     - 15.794

The clock network (tree, gates and flip-flop clock pins) is 19.04 mW of
51.08 mW at full load (37%), and 60% of the flip-flops' internal power is
caused by the clock pin alone. The ten drivers with the highest switching
power are clock buffers in every load (``clkbuf_0__007943_`` at 0.041 mW
leads at full load, then ``clkbuf_0__007944_``, ``clkbuf_0_clk``, and the
``sram_clock_buffer_*``), so no data net is among them.

.. list-table::
   :header-rows: 1

   * - Cell class (total power)
     - Count
     - full
     - frozen
     - partial
     - idle
     - sign-off
   * - SDFHx1
     - 6,033
     - 15.262
     - 15.330
     - 10.693
     - 0.294
     - 2.731
   * - SDFHx2
     - 775
     - 2.665
     - 2.593
     - 1.708
     - 0.007
     - 0.439
   * - SDFHx3
     - 99
     - 0.327
     - 0.275
     - 0.141
     - 0.000
     - 0.054
   * - SDFHx4
     - 503
     - 2.105
     - 2.118
     - 1.044
     - 0.018
     - 0.355
   * - SLVT cells
     - 5,738
     - 5.519
     - 5.504
     - 2.647
     - 0.052
     - 0.905
   * - hold buffers
     - 1,129
     - 0.286
     - 0.295
     - 0.163
     - 0.108
     - 0.134

By unit
-------

A unit holds its registers, the cells named inside it, its macros and the
unnamed cells attributed to it. An unnamed cell (``_12345_``, the repair
buffers ``rebuffer*``, ``remap*`` and ``load_slew*``) takes the unit of the
nearest register or macro that it drives in ``final.v``, searched through
combinational cells and skipping scan and clock pins. A cell that drives no
register takes the unit of the nearest one that drives it. A clock gate
(``clockgate$_*``) takes the unit of most of the flip-flops on its GCLK.
Unnamed cells make 25.6 mW of the full load, and 0.016 mW remained
unattributed (tie cells and cells without a register in either direction).
The loop products of an engine include the a and g multipliers in front of
them, because those cells drive nothing else.

.. list-table::
   :header-rows: 1

   * - Unit (total power)
     - full
     - frozen
     - partial
     - idle
     - sign-off
   * - front end (``u_gcf``)
     - 0.818
     - 0.818
     - 0.810
     - 0.057
     - 0.169
   * - engine 0: loop products
     - 3.463
     - 3.302
     - 3.709
     - 0.008
     - 0.546
   * - engine 0: a[2..4]
     - 0.234
     - 0.241
     - 0.237
     - 0.000
     - 0.038
   * - engine 0: write-back
     - 0.743
     - 0.742
     - 0.742
     - 0.001
     - 0.118
   * - engine 0: rest
     - 4.505
     - 4.637
     - 4.547
     - 0.038
     - 0.756
   * - engine 0: regfiles
     - 16.223
     - 16.229
     - 16.226
     - 0.258
     - 2.975
   * - engine 1: loop products / a[2..4] / write-back / rest
     - 3.455 / 0.238 / 0.720 / 4.553
     - 3.344 / 0.241 / 0.715 / 4.787
     - 0.007 / 0.000 / 0.001 / 0.027
     - 0.007 / 0.000 / 0.001 / 0.027
     - 0.544 / 0.039 / 0.115 / 0.751
   * - engine 1: regfiles
     - 16.183
     - 16.185
     - 0.258
     - 0.258
     - 2.974
   * - engine 2: loop products / a[2..4] / write-back / rest
     - 3.500 / 0.270 / 0.705 / 4.305
     - 3.388 / 0.277 / 0.678 / 4.261
     - 0.008 / 0.000 / 0.001 / 0.014
     - 0.008 / 0.000 / 0.001 / 0.012
     - 0.551 / 0.044 / 0.112 / 0.700
   * - engine 2: regfiles
     - 16.187
     - 16.185
     - 0.258
     - 0.258
     - 2.965
   * - summer (``u_summer``)
     - 1.437
     - 1.469
     - 1.115
     - 0.010
     - 0.239
   * - interpolator pairs ``u_interp.g_pair[0..8]``, each
     - 5.77 to 5.89
     - 5.79 to 5.90
     - 5.80 to 5.91
     - 4.11
     - 1.04 to 1.06
   * - interpolator, shared (``u_interp``)
     - 1.510
     - 1.506
     - 1.515
     - 0.084
     - 0.311
   * - register block and crossing (``u_regs``, ``u_cdc``)
     - 0.077
     - 0.077
     - 0.077
     - 0.077
     - 0.102
   * - resets
     - 0.010
     - 0.010
     - 0.010
     - 0.010
     - 0.010
   * - clock tree
     - 4.265
     - 4.265
     - 2.988
     - 1.163
     - 1.493
   * - hold buffers
     - 0.286
     - 0.295
     - 0.163
     - 0.108
     - 0.134
   * - port buffers (``input*``, ``output*``)
     - 0.352
     - 0.353
     - 0.353
     - 0.211
     - 0.222

The regfile rows and an interpolator pair's row contain their macros (one
``fakeram7_64x28`` a pair at 4.10 mW, two ``fakeregfile_32x46`` an engine
at 8.06 mW each while the engine runs, all Liberty figures).

Sign-off's figure against the own check
---------------------------------------

Sign-off reports 45.757 mW. Its standard-cell part is ``power_mw`` less
``macro_power_mw``, 45.757 - 36.194 = 9.563 mW, which equals the sum of the
standard cells in its ``instances.tsv``. ``macro_power_mw`` holds the
Liberty power of the macros (15.794 mW in ``instances.tsv``) and the
configured per-macro figures of the specification (1.2 mW a bank and
1.6 mW a regfile, 9 x 1.2 + 6 x 1.6 = 20.4 mW). Note that 45.757 - 20.4 =
25.4 mW is the table's whole sum with the macros' Liberty power, not the
standard-cell part.

.. list-table::
   :header-rows: 1

   * - Step
     - Standard cells
     - Cause
   * - own check, full load, case window
     - 51.08
     - gate-level activity of 2,056 ns of full traffic
   * - scaled by the flip-flop clock-pin ratio 10.266 / 1.745 = 5.88
     - 8.67 (dynamic) + 0.08 leakage
     - the whole run averages reset, bank load with RUN low and drain, in
       which the gated clocks stop
   * - sign-off, whole run
     - 9.56
     - RTL-level activity over 13,593 ns

After the scaling, the groups differ from sign-off's by little:
sequential 1.71 against 1.81, combinational 3.67 against 3.50, clock tree
buffers 0.73 against 1.49 (the ungated root of ``clk`` runs in every phase
of the run, so the tree scales by less than the gated pins). The remaining
0.17 mW on the combinational cells is the upper bound for the difference
between gate-level activity and the RTL activity that sign-off carries onto
the cell pins, since the scaling itself is an approximation.
Neither run has cell delays, so glitch power is absent from both. Both
used the TT NLDM libraries of the kit. Sign-off's leakage is 0.116 mW
against 0.080 mW, because leakage depends on the pin states of each
activity set. Sign-off reads its own extraction (TT, 39.99 pF of wire),
which was not compared with ``final.spef``.

Frozen-only share
-----------------

In a frozen slot the loop products are zero, so a' = a and g' = g exactly,
yet the engine still shifts a[2..4], loads a_sum, a_carry, g_sum and
g_carry, adds them in the a_wide and g_wide adders, saturates, loads
coef_write_data and coef_write_mask and writes the coefficient back. The
table gives the internal plus switching power of these registers at the
frozen load (own check on R13's pjc3 layout, frozen case window), and of
the cells that these registers alone drive (every data input of the cell
comes from them or from such a cell, the adders and saturation among
them). g[2..4] is left out because the tone product still reads g[4].

.. list-table::
   :header-rows: 1

   * - Part
     - Flip-flops or cells an engine
     - Engine 0
     - Engine 1
     - Engine 2
     - Total
   * - a[2..4]
     - 54
     - 0.158
     - 0.160
     - 0.166
     - 0.485
   * - a_sum, a_carry, g_sum, g_carry
     - 216
     - 0.592
     - 0.610
     - 0.610
     - 1.812
   * - coef_write_data, coef_write_mask
     - 92
     - 0.223
     - 0.220
     - 0.211
     - 0.654
   * - cells driven by these alone
     - 382 / 487 / 454
     - 0.145
     - 0.166
     - 0.138
     - 0.449
   * - standard cells
     -
     - 1.118
     - 1.156
     - 1.125
     - 3.400
   * - coefficient regfile, write clock (Liberty)
     - 1
     - 3.968
     - 3.968
     - 3.968
     - 11.903

The standard-cell share is 3.40 mW of the frozen load's 51.18 mW (6.6%).
The regfile's write clock is 49% of the coefficient regfile's Liberty power
(toggles of ``wclk`` against ``rclk``, which carry equal energy per edge in
its model). At the specification's 1.6 mW a regfile the same share would be
about 0.79 mW an engine, 2.4 mW in all, an estimate.

What was not run
----------------

* The own window's activity was not recorded over sign-off's whole run, so
  window and activity source are separated only by the clock-pin scaling
  above, not measured apart.
* Sign-off's flip-flop clock share is derived, as described under Runs and
  inputs, and its clock gates were not split.
* Switching power is reported by driving instance. No per-net report was
  made, so the top ten are drivers with their output nets.
* The combinational cones feeding a[2..4] and the a and g multipliers were
  not counted in the frozen share, only the cells that the listed
  registers alone drive.
* ``power_breakdown.py`` was seen to fail on sign-off's table with the
  leakage column cut out (``columns [...] expected [...]``, exit 1), and
  ``power_instances.tcl`` on a SAIF that does not exist
  (``PJC_POWER_ACTIVITY ... cannot be read``, exit 1).
