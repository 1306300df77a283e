Derivative pjc3: three engines from synthesis
=============================================

``pjc3`` is release 1.1's function at ``ENGINES`` = 3, laid out in an outline
of its own by the same flow as ``pjc``. ``make pjc3-source`` makes its
sources in ``build/pjc3/src`` (the project's files, ``eco/freeze.patch``,
then ``scripts/derive_source.py``: ``ENGINES`` = 3, top module ``pjc3``, the
benches' instance, and the bench run ``partial`` replaced by
``partial_half``), and the copy's model writes its cases. Every later target
is the Makefile's own, run again with the level's name, build folder and
sources (``make pjc3-TARGET``). ``signoff/pjc3.toml`` signs it off against
the locked ``signoff/pjc3.limits.toml``.

First synthesis and outline
---------------------------

The first synthesis (development run P1, commit 447046d) gave 47,407 cells,
7,414 of them flip-flops, 7,985.7 um2, and met the clock by its estimate
with 4 ps to spare. The same netlist came out of synthesis at four and at
six threads. By ``pjc``'s rule it gives 308 rows of 3,120 sites, a core of
168.480 x 83.160 um and a die of 170.640 x 85.320 um (14,559.0 um2, goal
15,000). The specification's derivative section holds the table, and the
level's settings in ``flow/levels.tcl`` hold the outline since.

Development runs
----------------

All at eight threads, on the working tree of the commits named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - P0
     - 447046d
     - ``signoff run signoff/pjc3.toml --only lock,design,bench``
     - FAIL: ``bench/runs: 13 runs (at most 12)``. The derivation had added
       the two-engine run to release 1.1's twelve. The bench now plays the
       partial and half cases in one run, ``partial_half``, which replaces
       ``partial`` on ``pjc3``.
   * - P1
     - 447046d
     - synthesis to GDS (``make pjc3-gds``)
     - placement +11.2 ps setup, +12.6 ps hold (SS, ideal clocks), 64.0%;
       final stage +19.0 ps at SS, +5.7 ps hold at FF on the flow's
       extraction, 0 router DRC, 50,849 cells, 11.3% SLVT, 1,129 hold
       buffers
   * - P1s
     - 0065f94
     - sign-off of P1 without the bench checks
       (``--only`` every layout check)
     - 22 passed, setup +24.1 ps (SS), hold +8.6 ps (FF), IR 1.3% (9.1 mV),
       0 deck DRC on 36 of 162 windows; goals not judged without the bench
   * - P1b
     - a2b7284
     - sign-off of P1: design, bench, gatesim
     - passed (16 and 24 items); mutants 29 of 30, control 18 of 20,
       coverage 100% of lines and 99.5% of branches in a separate run
   * - P1c
     - a2b7284
     - own checks (``make pjc3-checks``), first try
     - FAIL: the power run ``idle`` stopped with ``unknown test idle``,
       because release 1.1's bench plays idle only with latency. The
       bench accepts ``idle`` alone again; the second try passed.

Placement at SS with scan flip-flops, clock gates, OCV and uncertainty met
timing at its first run (+11.2 ps, against ``pjc``'s +11.0 ps in R10), so
nothing had to be fixed at placement. The global routes had no overflow.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Macro
     - Position (lower left, um)
     - Orientation
   * - engine k state regfile, k = 0, 1, 2
     - 1.080, 57.240, 113.400; y 67.440
     - MY
   * - engine k coefficient regfile
     - 51.160, 107.320, 163.480; y 67.440
     - R0
   * - banks 0, 2, 4, 6, 8
     - 1.080, 39.528, 77.976, 116.424, 154.926; y 36.624
     - MY for 0 and 2, R0 for 4, 6 and 8
   * - banks 1, 3, 5, 7
     - 20.304, 58.752, 97.200, 135.648; y 24.624
     - MY for 1 and 3, R0 for 5 and 7

The CDR stretch (die x 78.8 to 91.8 um) lies over the middle engine's
logic, between its regfiles (65.5 and 105.2 um with their halos), so no
regfile moved. The floorplan check passed: outline 2.000:1, 62.9% at the
floorplan, 659 row pieces and none under 14 um, 15 macros, 422 ports on
their edges and layers.

Hold repair and clock trees
---------------------------

``make pjc3-records`` on P1: 1,129 hold buffers (``pjc`` R10: 1,207).

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
   * - SRAM data
     - 211
   * - SRAM address
     - 61
   * - SRAM enable
     - 7
   * - scan shift
     - 347
   * - crossing
     - 1
   * - port
     - 337
   * - register to register
     - 165

Before repair, 193 port endpoints were under the 10 ps margin (worst
-37.4 ps in capture at SS), 192 shift endpoints (-5.8 ps at FF) and 10 SRAM
address pins (-22.6 ps at FF). The classes and their causes are those of
``pjc`` (the record of release 1.0's hold repair).

Clock trees at SS (FF): ``clk`` registers 6,972 pins, mean arrival 246.3 ps
(142.9 ps), skew 33.7 ps (21.2 ps); port registers within 8.0 ps (7.1 ps)
of the mean; 21 SRAM clock pins at 183.6 to 326.1 ps. ``hclk`` registers
mean 92.2 ps (53.7 ps), skew 1.6 ps.

Power
-----

Own check at TT from bench activity on P1's routed netlist, over each
run's case window (2,055.7 ns; idle 696.3 ns):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load (limit)
   * - full (``workload``)
     - 51.1 mW
     - 100%
   * - one engine of three (``partial``)
     - 32.2 mW
     - 63.1% (75%)
   * - two engines of three (``half``)
     - 40.7 mW
     - 79.6% (none)
   * - idle
     - 1.99 mW
     - 3.9% (15%)
   * - full with FREEZE set (``frozen``)
     - 51.2 mW
     - 100.2%

The frozen load does not save power: the loop products' error operands are
zero, but the products' other operands and the resonators toggle as before,
and the frozen case's tones keep their seeds, so its state values differ
from the workload's.
