Spare-cell base pjc3_spare: the tape-out base with spare cells and an ECO reserve
================================================================================

``pjc3_spare`` is the power revision ``pjc3_lp`` laid out again with spare
cells and an ECO reserve, under the macro's own name and as a drop-in for
``pjc3``. ``make pjc3_spare-source`` derives its sources exactly as the
revision's, so its synthesis equals the revision's byte for byte. The
floorplan holds ``pjc3``'s outline and pins. The spares are placed by
``flow/spares.tcl`` after the first global placement, and the reserve is
set by ``flow/eco_reserve.tcl`` at every stage from placement to the
threshold recovery (the specification's spare plan gives both).
``signoff/pjc3_spare.toml`` signs the base off against the locked
``signoff/pjc3_spare.limits.toml``, with the frozen comparison of ports,
pins, pin order and outline with ``pjc3``'s final DEF.

Development runs
----------------

All at eight threads, from the revision's synthesis (46,681 cells).

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - B1
     - spares and a 45 ps reserve, the revision's settings, to the final
       stage
     - the final stage stopped on 56 unconstrained ends, all scan inputs
       fed by a spare flip-flop (review finding C10): the spare's clock
       gate, its enable tied low, passes no clock. The stage now exempts
       exactly those ends. Then: final +5.9 ps at SS, hold +9.6 ps at FF,
       SLVT 1.6%, utilization 66.6%; sign-off FAIL on equiv (54 of the 80
       spare flip-flops undecided: registers that the synthesized netlist
       lacks) and on constrained (the same 56 scan inputs, timed in no
       mode, shift included); setup +8.1 ps, hold +8.3 ps, power 45.913 mW
   * - B2
     - the spare clock gates' enable on the reset of their clock's domain,
       so the timer sees a clock at each spare and each spare holds 0 from
       the first reset; the equivalence reference is the synthesized
       netlist with the spare flip-flops that the layout adds
       (``scripts/spare_reference.py``); the shared flow changed, so every
       stage ran again
     - placed +6.2 ps; routed repair +14.2 ps, hold +10.0 ps; recovery
       9,437 cells SLVT to LVT (288 kept) and 11,721 LVT to RVT (6,987
       kept), worst setup +5.0 ps; final +5.1 ps at SS, hold +5.3 ps at
       FF, 51,852 cells, 1,225 hold buffers, SLVT 0.6%, utilization 66.7%;
       sign-off 29 passed, open only on the record (no row before the
       release run); setup +3.9 ps, hold +5.4 ps, power 46.044 mW
   * - B3
     - B2 without the revision's buffer ahead of the ``clk`` root: with the
       spares' clock gates on it, B2's tree reached the port registers
       17.5 ps later than ``pjc3``'s at SS (drop-in limit 10 ps)
     - placed +6.2 ps; routed repair +18.4 ps, hold +10.1 ps; recovery
       9,323 cells SLVT to LVT (274 kept) and 11,923 LVT to RVT (7,008
       kept); final +5.9 ps at SS, hold +8.5 ps at FF, 51,875 cells, 1,229
       hold buffers, SLVT 0.5%, utilization 66.7%; port registers' mean
       arrival 241.6 ps at SS and 137.2 ps at FF, -2.9 and -4.3 ps from
       ``pjc3``'s. The release run rebuilt this layout.

The release run R15 rebuilt B3's layout: its final DEF equals B3's byte for
byte.

Spare plan against the built base
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan (specification)
     - Built (R15)
   * - grid clusters
     - 72 of 16 cells, every standard-cell point within 10 um
     - 72, none added; every point within 8.1 um of a grid cluster's
       nearest cell
   * - port groups
     - CDR 4, ADC 16, equalizer 19, each with a ``TIELOx1``
     - as planned
   * - register-block clusters
     - 2 of 38 cells, 4 ``hclk`` flip-flops each
     - as planned
   * - spare cells, area
     - 1,591, 187.7 um2
     - 1,591 (``runs/pjc3_spare_spares.tsv``)
   * - spare flip-flops
     - 72 on ``clk``, 8 on ``hclk``
     - as planned, all in the chains, none at a chain end
   * - threshold
     - LVT
     - LVT, every spare (the final DEF is checked against the table)
   * - utilization at the final stage
     - about 66.6%
     - 66.7% (cells, taps and macros over the core; ``pjc3_lp`` 65.3%)
   * - cells after routing
     - 
     - 51,875 (``pjc3_lp`` 50,234)
   * - clock-gate enable of a spare flip-flop
     - tied low
     - on its domain's reset (B1's sign-off failures, above)

Reserve trial
-------------

``make pjc3_spare-spares`` checks the final DEF against the spare table and
then puts a spare ``AND2x2``, its other input on a tie-high, ahead of the
data input of the register with the least setup slack in each bank, taking
the nearest free spare (``scripts/reserve_trial.tcl``). The new wires are
timed by the placement estimate, whose change of slack is taken off the
extracted slack at SS. Every bank keeps setup; the CDR input bank is tried
on the stage after the pin registers, which the plan names for a change to
an input bit. The trial was seen to fail when asked to leave 150 ps
(``PJC_TRIAL_MARGIN_PS=150``: two banks short).

R15's trial (``build/pjc3_spare/reports/reserve_trial.rpt``, slack in ps
at SS)::

    bank     register                                 spare                       detour_um extracted estimate_cost trial_ps
    cdr_out  u_summer.cdr_pred_phase[5]$_DFF_P_       spare_cdr_out00_AND2x2_10         3.2     129.5          36.3     93.3
    cdr_in   u_gcf.error_transport[7]$_DFF_P_         spare_cdr_in00_AND2x2_10          1.1     223.6          26.9    196.7
    adc      u_interp.word[66]$_DFFE_PP_              spare_adc07_AND2x2_6              1.1     158.1          23.0    135.1
    eq       u_interp.eq_data[10]$_DFFE_PP_           spare_eq01_AND2x2_0               9.7     405.3          36.7    368.5
    config   u_cdc.cfg_tone_enable[6]$_DFFE_PP_       spare_g39_AND2x2                  1.6     190.9          21.6    169.3
    regs     u_regs.hrdata[20]$_DFF_P_                spare_r01_AND2x2                  0.0     219.7          18.1    201.6

The trial shows that the reserved paths have more room than one gate in
the base, as they had in ``pjc3_lp`` (over 100 ps, review finding S4): the
reserve cost the recovery nothing there. A gate elsewhere in the core
finds the core's margin, about 6 ps.

Worst paths by class
--------------------

Worst setup slack by class at SS on the final layouts of R15
(``make pjc3_spare-paths``, ``make pjc3_lp-paths``), in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - ``pjc3_lp``
     - ``pjc3_spare``
     - ``pjc3_predoff``
   * - adc, eq
     - 42.7, 47.9
     - 46.7, 44.2
     - 46.7, 44.3
   * - cdr_in, cdr_out
     - 6.1, 28.2
     - 24.2, 40.2
     - 24.2, 42.9
   * - sram_in, sram_out
     - 8.9, 199.9
     - 9.0, 205.5
     - 9.3, 205.3
   * - engine, comb, summer
     - 6.2, 6.7, 6.5
     - 6.3, 6.4, 6.6
     - 6.3, 6.4, 6.1
   * - interpolator, other
     - 6.9, 6.4
     - 5.9, 6.7
     - 5.9, 6.6
   * - registers
     - 253.8
     - 219.7
     - 218.8

Own checks and power (R15)
--------------------------

On the base's routed layout: SLVT 274 of 51,875 cells (0.53%);
utilization 62.6% at the floorplan, 65.1% placed and 66.7% final; every
chain shifts against the base's table (16 of 16: 498 and 499 stages on
``clk``, 150 on ``hclk``); the four-state reset passes on the RTL and on
the netlist; the drop-in checks pass (mean ``clk`` arrival at the port
registers 241.6 ps at SS and 137.2 ps at FF against ``pjc3``'s 244.5 and
141.5 ps; outline, pins, pin order, scan ports and LEF abstract equal).

Standard-cell power at TT, each load beside ``pjc3_lp``'s from the same
run (``make pjc3_spare-power-targets``), in mW:

.. list-table::
   :header-rows: 1

   * - Load
     - ``pjc3_lp``
     - ``pjc3_spare``
     - Of ``pjc3_lp``'s (target)
     - Of its own full load (limit)
   * - full
     - 49.615
     - 50.332
     - 101.4% (101%, not met)
     - 100%
   * - full with FREEZE set
     - 37.905
     - 38.645
     - 102.0% (101%, not met)
     - 76.8%
   * - one engine of three
     - 31.316
     - 31.960
     - 102.1%
     - 63.5% (75%)
   * - two engines of three
     - 39.531
     - 40.237
     - 101.8%
     - 79.9% (none)
   * - idle
     - 1.895
     - 2.481
     - 130.9%
     - 4.9% (15%)

The spares' part of the full load (``make pjc3_spare-spare-power``, the
instance power of the power check's session at TT)::

    item                                          cells  internal mW  switching mW  leakage mW  total mW
    spare clock gates                                80       0.0427        0.0000      0.0002    0.0429
    spare flip-flops                                 80       0.0001        0.0000      0.0002    0.0003
    other spares                                   1431       0.0000        0.0000      0.0015    0.0015
    their share of 113 clock nets (by pins)                                 0.1782                0.1782
    spares in all                                                                                 0.2229

The spares' cells and their pins' share of the clock nets come to 0.22 mW
of the 0.72 mW rise. The rest, 0.49 mW, is the reserve and the layout
together, which this check does not separate: the clock tree built with
the 80 spare clock gates as sinks across the die has more buffers
(sign-off's clock network power: 2.10 mW for ``pjc3_lp``, 2.73 mW for the
base), and a new layout moves the figure by about 0.1 mW in either
direction (between ``pjc3_lp``'s runs L3 and L4, which differed by one
buffer at the clock root, full load moved by 0.11 mW). The reserve itself held back no
recovery on its paths (trial above). The targets were not met, and no
further attempt was made in this release. Sign-off's ``power_mw`` over
its whole workload run: 46.024 mW, beside ``pjc3_lp``'s 45.421 mW.

Checks seen to fail
-------------------

Each new check was run once on a bad input:

- spare table: one spare's master and threshold changed in a copy of the
  table gave ``FAIL spare_adc00_AND2x2_0: master ...`` and exit 1;
- reserve trial: a required 150 ps gave two banks short and exit 1;
- power targets: ``pjc3``'s loads in place of the base's gave 102.9% and
  135.0%, both FAIL;
- equivalence reference: a synthesized netlist without the reset
  selections stopped ``spare_reference.py``;
- spares' power: an instance table without spares stopped
  ``spare_power.py`` ("the table has no spare cell");
- placement's reach check (more than 10 um from a grid cluster) was not
  run on a bad input.
