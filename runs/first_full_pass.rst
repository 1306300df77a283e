First full pass to GDS
======================

Runs R1 to R3 took the four-engine design (RTL of commit 2f1babf) from
synthesis to GDS at 678 ps, eight threads, with the flow of commits
cb457cd to 506a7ef.

Placement (R1)
--------------

The scan netlist fills 62.9% of the core at the floorplan (die 184.680 x
92.340 um). Timing-driven placement with LVT and RVT cells met the clock
on ideal clocks with 5% OCV and 20 ps uncertainty::

    default      worst setup      8.7 ps, total       0.0 ps, worst hold    12.9 ps
    cells 57941 (no taps, fill or macros), SLVT 0 (0.0%), hold buffers 0
    on global routes: worst setup 9.5 ps, total 0.0 ps

Global routing had no overflow. The scan stitch gave 15 ``clk`` chains of
571 or 572 registers and one ``hclk`` chain of 153.

Clock tree (R2)
---------------

The first tree run failed its limit check on one leaf net::

    g_engine[1].u_engine.slot_context[1][2]$_DFF_P_/CLK  320.00  354.50  -34.50 (VIOLATED)
    clkbuf_leaf_20__009357_/Y             320.00  353.60  -33.60 (VIOLATED)

and 14 pulse-width misses on the same registers. The regfile clock pin of
that engine had been hung directly on the leaf net, whose buffer then drove
the 25 fF pin and a long wire to the macro's west edge. Each SRAM clock pin
now gets a BUFx6f of its own beside the pin, driven from the chosen leaf
net. The limit misses went, and setup rose from 8.4 to 18.7 ps.

Routing and final (R3)
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - clock tree, after repair
     - +18.7
     - +10.0
     - 4,846 hold buffers, 16.9% SLVT
   * - global route, after repair
     - +11.9
     - +10.0
     - no overflow
   * - detailed route, extracted
     - +16.8
     - -39.3
     - 0 router DRC violations
   * - routed repair (ECO stage)
     - +15.7
     - +8.2
     -
   * - final, fill and extraction
     - +15.3
     - +8.2
     - 64,032 cells, 68.5% utilization, 16.7% SLVT

Hold on the extracted routed wires missed by 39 ps at FF; the ECO stage's
routed repair closed it without adding cells. The final stage first
stopped because the filler list held only LVT fillers, and the placer
refuses to fill RVT gaps with them; fillers and decaps of every flavour
cured it. Most hold buffers sit on scan paths (``SI`` pins), whose
neighbouring registers often share a leaf.

The GDS stream first wrote nothing while ending with status 0, because the
layout tool ends a Python script's plain exit with 0. The stream script now
ends with ``os._exit(1)`` on any failure, and was seen to fail on a missing
DEF.
