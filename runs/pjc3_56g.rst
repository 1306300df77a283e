Speed grade pjc3_56g: pjc3 at 640 ps
====================================

``pjc3_56g`` is ``pjc3`` closed again at a 640 ps core clock as a drop-in
for it. ``make pjc3_56g-source`` derives its sources as ``pjc3``'s, with the
grade's name on the top module and a core period of 0.640 ns in the copy's
design description, which the bench and sign-off take for their runs. The
constraints read the period from the level (``constraints/pjc_level.tcl``).
The floorplan holds ``pjc3``'s outline and places every signal pin from
``flow/pins_pjc3.txt``, which ``scripts/pin_table.py`` wrote from
``pjc3``'s final DEF of R12. ``signoff/pjc3_56g.toml`` signs it off against
the locked ``signoff/pjc3_56g.limits.toml``.

The constraints of ``pjc`` and ``pjc3`` were checked first: with the level
table in place, the SDC of func, shift and capture written from R12's
final databases of both levels equalled R12's views byte for byte, and the
rebuilt ``pjc3`` layout equalled R12's at every stage from the floorplan to
the final DEF (eight threads). The constraints stop with an error when the
level is missing or unknown (``PJC_LEVEL names no level``, ``no core period
for level pjc4``).

Development runs
----------------

All at eight threads. G1 to G3 ran on the working tree that became commit
d8c65c9, at the flow settings named in each row.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - G0
     - ``signoff run signoff/pjc3_56g.toml --only lock,design,bench``
     - passed: the locked bench, 16 of 16 runs at ``+period_ns=0.64``
   * - G1
     - synthesis to placement, SLVT barred at placement as for ``pjc3``
     - synthesis 48,448 cells, 7,414 flip-flops, 8,085.8 um2, the estimate
       3 ps short of 640 ps; floorplan 63.6% in the held outline (the
       netlist derives 310 rows of 3,140 sites at 63%); placement FAIL, one
       end at -14.8 ps
   * - G2
     - SLVT free at placement, synthesis to GDS
     - placement +12.7 ps (+8.8 ps on global routes, no overflow), 12.1%
       SLVT; final +8.5 ps at SS, +6.6 ps hold at FF; SLVT 25.8%, over the
       25% cap
   * - G2s
     - ``signoff run --only timing`` on G2
     - all eight timing checks passed: setup +8.2 ps (SS), hold +5.6 ps (FF)
   * - G2r
     - power recovery (``repair_timing -recover_power``) after the repair
       on global routes
     - no cell changed; taken out again
   * - G3
     - threshold-voltage recovery after the routed repair, synthesis to GDS
     - final +7.0 ps at SS, +6.6 ps hold at FF on the flow's extraction,
       SLVT 13.2%, 51,583 cells, 1,137 hold buffers, 66.2%
   * - G3s
     - ``signoff run signoff/pjc3_56g.toml`` on G3
     - 28 passed; setup +8.8 ps (SS), hold +6.5 ps (FF), IR 1.35%; failed
       ``frozen`` (see below) and ``record`` (no row yet for the level)

Placement (G1)
~~~~~~~~~~~~~~

The one failing end was a carry-save stage of an engine's product::

    g_engine[2].u_engine.s1[4][11] -> g_engine[2].u_engine.a_sum[32]   -14.8 ps
      _088532_ FAx1 SN 45.2, _094051_ FAx1 CON 42.1, _095064_ FAx1 SN 91.0,
      _095109_ FAx1 SN 79.9 (93 ps slew), library setup 41.8 ps

Four full adders in a row, each ``FAx1``, the only drive the kit has, and
the last one's slow edge raised the flip-flop's setup time to 41.8 ps.
Sizing cannot help there, and at placement ``pjc3``'s flow keeps SLVT out.
The grade's settings free SLVT at placement (``placement_slvt``). The
repair then met the clock with 12.1% SLVT.

SLVT share (G2)
~~~~~~~~~~~~~~~

G2 met timing and failed the 25% cap. The share rose from 14.8% after
the clock tree to 25.9% at the repair on global routes: the worst end
there was the CDR input (-9.1 ps on ``u_gcf.error_pin[8]``, whose hold
buffers the tree stage had put in), and the repair's last step sized all
cells together for the 5 ps margin, which turned 6,308 cells to SLVT, most
of them on paths that met. A power recovery pass at that point (G2r)
changed nothing. The grade's eco stage instead gives SLVT cells back to
LVT after the routed repair (``flow/vt_recovery.tcl``), the largest slack
first, in groups that double while the worst setup slack stays above
5 ps and halve when it does not. The swap keeps the footprint, so no
wire moves. In G3 it returned 6,541 cells to LVT and kept 32 as SLVT; its limit of
400 steps ended it with 6,748 candidates not tried, and the share fell to
13.2%.

The CDR input (G2s, G3)
~~~~~~~~~~~~~~~~~~~~~~~

The review's finding S1 expected the CDR input to fail. The 14
``error_pin`` registers hang on the front end's clock gate, one gate level
below the root, while the registers at the mean arrival sit below two.
They are clocked 37.5 ps before the mean at SS and 17 ps after it at FF,
so their setup and hold window at the port is narrow. On G2's final
database, setup at SS was +8.5 to +27.0 ps over the 14 bits and hold at FF
+10.6 to +18.5 ps, with an SLVT input buffer, an SLVT AND2 (the reset
gate) and one ``HB2xp67`` hold buffer on each bit. Nothing needed
retiming.

Worst setup paths by class
--------------------------

``make pjc3-paths`` and ``make pjc3_56g-paths``
(``scripts/path_classes.tcl``), SS, mission mode, flow parasitics
(placement estimates with ideal clocks, or the final SPEF with the built
trees). ``pjc3`` is R12's layout (678 ps), the grade is G3 (640 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - ``pjc3`` placed
     - grade placed
     - ``pjc3`` final
     - grade final
     - grade's worst path (final)
   * - ADC inputs
     - 165.3
     - 145.4
     - 113.1
     - 69.0
     - ``adc_valid`` to a clock-gate enable
   * - equalizer outputs
     - 93.9
     - 86.1
     - 62.9
     - 63.8
     - ``u_interp.eq_data[69]``
   * - CDR input
     - 103.9
     - 64.0
     - 33.0
     - 8.4
     - ``cdr_pd_error[0]`` to ``u_gcf.error_pin[0]``
   * - CDR output
     - 88.3
     - 54.2
     - 80.0
     - 24.8
     - ``u_summer.cdr_pred_phase[11]``
   * - SRAM inputs
     - 96.5
     - 103.4
     - 113.8
     - 35.2
     - ``u_cdc.copy_address[1]`` to a regfile's read enable
   * - SRAM outputs
     - 224.1
     - 145.1
     - 213.2
     - 130.3
     - bank read data to ``u_interp.access_rdata``
   * - engine slot
     - 11.2
     - 12.7
     - 20.5
     - 7.0
     - ``p_carry[0]`` to ``p[23]`` in engine 0
   * - comb
     - 12.4
     - 13.5
     - 19.0
     - 17.6
     - ``u_gcf.history[105]`` to ``u_gcf.stage_out[40]``
   * - summer
     - 12.8
     - 24.9
     - 20.8
     - 7.4
     - ``u_summer.group_sum[2][10]`` to ``u_summer.total[16]``
   * - interpolator
     - 24.7
     - 38.1
     - 47.3
     - 9.2
     - a multiplier row to ``u_interp.g_pair[7].u_pair.result[0]``
   * - register block and crossings
     - 405.2
     - 328.6
     - 364.0
     - 263.4
     - ``u_cdc.response_error`` to ``u_regs.hrdata[21]``
   * - other
     - 17.2
     - 19.2
     - 23.1
     - 7.5
     - ``u_cdc.cfg_tone_enable[6]`` to ``u_summer.group_sum[1][13]``

Slacks in ps. The grade's final slacks gather at 7 to 9 ps in the classes
with many cells, because the threshold-voltage recovery spends slack down
to its 5 ps floor. The comb's history path, ``pjc3``'s worst at sign-off,
kept 17.6 ps at 640 ps. The flow's extraction reads 3 to 5 ps below
sign-off's on the worst paths (``pjc3``: 19.0 against 24.1 ps).

Clock trees and hold
--------------------

``make pjc3_56g-records`` on G3, with ``pjc3``'s R12 figures in
brackets, SS (FF): ``clk`` registers mean 251.3 ps (246.3), 143.2 ps
(142.9), skew 40.5 ps (33.7) and 20.9 ps (21.2); port registers mean
246.1 ps (244.5) and 142.5 ps (141.5), within 19.2 ps (8.0) and 8.6 ps
(7.1) of the mean; 21 SRAM clock pins at 180.8 to 306.5 ps. The drop-in
check (``make pjc3_56g-dropin``) passed: the port registers' mean arrival
+1.6 ps at SS and +1.0 ps at FF from ``pjc3``'s, the mean register arrival
+4.9 ps and +0.3 ps. Sign-off's own figure for the port budgets' reference
arrival moved from 225.9 to 230.0 ps at SS and stayed at 132.3 ps at FF.

The tree builder and the SRAM taps ran as for ``pjc3``; the taps take their
targets from the slacks at the new period, so nothing was changed by hand
for 640 ps. The register skew grew by 6.8 ps at SS, and sign-off's
clock checks passed (port skew 15.4 ps).

Hold buffers by the class of the ends that they delay, G3 (``pjc3`` R12):
SRAM data 209 (211), SRAM address 51 (61), SRAM enable 5 (7), scan shift
407 (347), crossing 2 (1), port 229 (337), register to register 234 (165),
1,137 in all (1,129).

Power
-----

Own check at TT from bench activity on G3's routed netlist, with the
bench's clock at 640 ps, over each run's case window (1,936.0 ns; idle
659.8 ns):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load (limit)
   * - full (``workload``)
     - 54.5 mW
     - 100%
   * - one engine of three (``partial``)
     - 34.4 mW
     - 63.1% (75%)
   * - two engines of three (``half``)
     - 43.6 mW
     - 80.0% (none)
   * - idle
     - 2.00 mW
     - 3.7% (15%)
   * - full with FREEZE set (``frozen``)
     - 54.6 mW
     - 100.2%

The SRAM figures of the grade's limits add 21.6 mW to each load (an
estimate). Against ``pjc3`` (51.1 mW at 678 ps) the full load grew by
6.7%, close to the clock's 5.9%.

The frozen comparison
---------------------

``[frozen]`` in ``signoff/pjc3_56g.toml`` starts from ``pjc3``'s final DEF
and keeps ports, pins, pin order and outline. The check writes that DEF
as a netlist and then asks it for the module ``pjc3_56g``, and stops::

    ERROR frozen       0 of 1 items passed, 298 s
            error run: yosys exited with 1: ERROR: Module `pjc3_56g' not found!

It cannot compare two levels whose top modules differ, which is what a
drop-in under another name is. The item stands in ``signoff/pending`` as a
tool row, and ``make pjc3_56g-dropin`` compares in its place: the die,
core and rows of the grade's floorplan and placed DEFs, every pin's
direction, use, shape and place and the pin order on each edge against
``pjc3``'s final DEF, and the two LEF abstracts (size, pins and port
shapes). All passed on G3, and again in the release run R13, where the
frozen check, tried again with signoff 1.6d, stopped with the same
message (release_1_3.rst).
