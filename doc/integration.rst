Ventspils-PJC integration notes
===============================

``pjc`` is delivered as a hard macro for the retimer's top level. The
figures below are those of the signed-off layout (run R7 of the runs table).

Views
-----

``make final gds views`` builds every view into ``build/pjc/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pjc.gds``
     - the layout, with the kit's cells kept as instances; the SRAMs are
       abstracts, as the kit ships them
   * - ``pjc.lef``
     - the abstract: outline, signal pins, obstructions, and the supply pins
       on M9
   * - ``pjc.v``
     - the routed netlist, flat
   * - ``pjc_SS.lib``, ``pjc_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a
       session of its own with only that corner loaded
   * - ``pjc.spef``, ``pjc.sdc``
     - the parasitics and the mission-mode constraints of the block

The Liberty models are written from constraints without driving cells, so
the top level's own drivers are counted once. The models leave out path
exceptions with ``-through`` or ``-to``, so they may be slightly too tight on
the two crossings between ``clk`` and ``hclk``.

Outline and pins
----------------

The die is 184.680 x 92.340 um, long side east-west. ADC pins are on the
west edge and equalizer pins on the east edge, both on M4. CDR pins are on
the north edge, and the clocks, resets, AHB and scan pins on the south edge,
all on M5.
``VDD`` and ``VSS`` are 1.6 um stripes on M9 over the whole height, joined
to an M8 mesh, and the top level connects them from above. Signals use M2
to M7, so M8 and M9 over the macro are free only for the power grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay at SS, with 5% OCV
   * - ``clk``
     - 678 ps
     - 200 ps at the earliest register, up to 331 ps at an SRAM clock pin
   * - ``hclk``
     - 2.5 ns
     - 63 to 84 ps

The port budgets of the specification count from the mean clock arrival at
the registers, so the top level should balance its ``clk`` tree to the
block's insertion delay as the Liberty model gives it. ``rst_n`` and
``hresetn`` are asynchronous and may fall and rise at any time in mission
mode. In the test modes ``scan_mode`` hands them straight to the local
reset registers, and the tester drives them as timed inputs.

Test
----

Scan has 16 chains: ``scan_in[15]`` to ``scan_out[15]`` carries the 153
``hclk`` registers and the other 15 chains carry 571 or 572 ``clk``
registers each. A chain inverts at each stage, so a chain of odd length
returns the complement of its input; ``build/pjc/scan_chains.txt`` gives
each chain's length and parity. ``scan_en`` opens every clock gate and
selects the scan inputs, and ``scan_mode`` selects the reset ports in place
of the synchronizers.

Power
-----

Standard-cell power at TT is 62.6 mW at full load, 43.1 mW with two engines
enabled, 32.1 mW with one and 2.0 mW at idle, from bench activity on the
routed netlist. The
SRAMs add an estimated 23.6 mW (1.2 mW a bank, 1.6 mW a regfile), since the
kit's SRAM views carry no power data. Static IR drop passed the 2.5% limit
with the supplies taken as ideal at the M9 pins; the top level's own drop
comes on top.
