Ventspils-PJC integration notes
===============================

``pjc`` is delivered as a hard macro for the retimer's top level. These
notes hold what the integrating level needs. Every figure of release 1.0
comes from its release run R10 (a clean checkout of commit cbe9591:
``make signoff``, then the release bars, see the runs table), unless another
run is named. Release 1.1, which adds the adaptation freeze as an ECO on
1.0's layout, changes only what its own section at the end lists.

Release 1.8 lays out every level again from sources whose tone loops carry
fraction bits (the specification's resonator engines). For every level it
keeps the macro name, ports, pins and pin order, outline, supply pins,
port budgets, modes, register map, responses and latencies. It changes
the netlist and every view built from it: the scan chains' lengths and
parities (each engine adds 40 flip-flops; the power revision's and the
bases' chains grow the same way), the clock arrival that the Liberty views
carry, the timing and power figures. The sections below give each level's
figures from the run that they name, before release 1.8; the release run
R20's chain tables, arrival, power and drop for every level are in
``runs/release_1_8.rst``, and each level's ``scan_chains.txt`` in its build
folder holds its chains' lengths, parities and ends.

Views
-----

``make views`` builds every view into ``build/pjc/views`` from the final
database and fails when one is missing or empty. ``make signoff`` builds
them too.

.. list-table::
   :header-rows: 1

   * - File
     - What it holds
     - What it leaves out
   * - ``pjc.gds``
     - the layout: routing, vias, pins and labels, with the kit's standard
       cells merged from the kit's own cell layouts
     - the SRAMs: the 17 instances point to empty cells named
       ``fakeram7_64x28`` and ``fakeregfile_32x46``, abstracts standing in
       for macros whose kit ships no layout; the top level merges their
       layouts by those names
   * - ``pjc.lef``
     - the abstract: outline, signal pins with their layers, the supply
       pins on M9, and obstructions over the whole outline on M1 to M9
       (and the implant layers)
     - the inside, so the top level routes no wire over the macro and
       meets its supply pins on M9 from above
   * - ``pjc.v``
     - the routed netlist, flat, with the kit's cells and the SRAM macros
     - taps, fillers and decaps have no signal pins and are in it without
       connections
   * - ``pjc_SS.lib``, ``pjc_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a
       session of its own with only that corner's cells loaded, from the
       mission-mode constraints without driving cells, so the top level's
       own drivers are counted once
     - path exceptions with ``-through`` or ``-to``: the crossings between
       ``clk`` and ``hclk`` (a 678 ps bound with ``-ignore_clock_latency``
       and no hold check, both ways); they bound paths inside the block
       only, which the model does not carry, so no port arc depends on
       them. The test modes are not modelled; the SRAM arcs inside rest on
       typical-only SRAM views
   * - ``pjc.spef``
     - the extracted parasitics of every net, from the kit's single set of
       RC rules (``rcx_patterns.rules``), which serves SS and FF alike
     - the SRAMs' insides
   * - ``pjc_func.sdc``, ``pjc_shift.sdc``, ``pjc_capture.sdc``
     - the constraints of each mode as the block's timer read them, with
       propagated clocks, port budgets, case analysis and exceptions
     - driving cells, which the top level sets itself

The reset ports carry ``set_max_delay 678 -ignore_clock_latency`` and
``set_false_path -hold`` from the ports in mission mode, since the resets
are asynchronous. The top level should constrain the wires to ``rst_n``
and ``hresetn`` the same way, and time them as data in ``capture`` and
``shift``, where ``scan_mode`` hands them to the local reset registers.

Outline, pins and layers
------------------------

The die is 184.680 x 92.340 um (17,053.4 um2), long side east-west, around
a core of 182.520 x 90.180 um. Signals use M2 to M7 inside the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``adc_valid``, ``adc_data``, within the south band
     - M4
   * - east
     - ``eq_valid``, ``eq_data``, within the south band
     - M4
   * - north
     - ``cdr_*``, at the centre
     - M5
   * - south
     - ``clk`` at the centre, ``rst_n``, ``hclk``, ``hresetn``, the AHB
       ports, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - M5

Supplies and grid
-----------------

``VDD`` and ``VSS`` are the block's supply pins: 17 stripes each on M9,
1.6 um wide, over the whole height at a pitch of 10.8 um (offset 2.7 um,
VDD and VSS 1.6 um apart), over an M8 mesh of the same width and pitch. The
top level joins them from above on M9 (or with its own M9 straps on the same
pitch). Below, the grid has M7 straps (0.544 um, 10.8 um pitch), M6 and M5
straps (5.4 um pitch) and M1 and M2 rails; the SRAM supply pins (M4) are
joined by M5 straps over each macro.

Static IR drop in R10's sign-off, with ideal supplies at the 17 M9 pin
shapes of each rail: VDD 1.41% (9.86 mV), VSS 1.41% (9.89 mV), against a limit of
2.5% (17.5 mV of 0.7 V). The SRAM currents in it rest on the
specification's estimates (1.2 mW a bank, 1.6 mW a regfile). The top level's
own drop to the pins comes on top.

Clocks and balancing
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func, capture; shift)
     - Insertion delay to the registers, SS (min / mean / max)
     - FF
     - Skew at the registers, SS, FF
   * - ``clk``
     - 678 ps; 10 ns
     - 225.6 / 241.4 / 259.8 ps
     - 123.9 / 139.3 / 150.0 ps
     - 34.2 ps, 26.1 ps
   * - ``hclk``
     - 2.5 ns; 10 ns
     - 81.0 / 82.6 / 84.0 ps
     - 46.0 / 47.9 / 49.8 ps
     - 3.0 ps, 3.8 ps

The port budgets count from the mean clock arrival at the registers. The
port registers of ``clk`` lie within 9.8 ps of the mean at SS (10.6 ps at
FF), those of ``hclk`` within 1.9 ps, so the top level should balance its
``clk`` tree to 241.4 ps at SS (139.3 ps at FF) at the ``clk`` pin and its
``hclk`` tree to 82.6 ps (47.9 ps), as the Liberty models also give it.
Sign-off's own mean counts the registers of one level and reads lower
(220.8 ps for ``clk`` at SS). The SRAM clock pins are skewed on purpose
(161 to 298 ps at SS) and have no port path. Details: the clock-tree run
record.

Port budgets
------------

As the specification states them, outside delays from the mean clock
arrival, with 20 ps of setup uncertainty; minimum outside delays are 0 ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Outside delay
     - Left inside
   * - ``adc_*`` inputs
     - 271 ps
     - 387 ps to the first register
   * - ``eq_*`` outputs
     - 305 ps
     - 353 ps from the last register
   * - ``cdr_*`` inputs and outputs
     - 441 ps each
     - 217 ps on each side
   * - AHB inputs and outputs
     - 50% of 2.5 ns
     - 1.23 ns
   * - ``scan_*``
     - 50% of the period in each mode
     - half a period

Ports are timed with a ``BUFx2_ASAP7_75t_L`` driver and a 2 fF load in
every mode.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and asynchronous:
each may fall and rise at any time in mission mode, alone or together. Each
passes a reset synchronizer and a second two-flip-flop synchronizer, so the
domain's registers leave reset at the sixth rising edge of its clock after
the port rises, and take their reset values from the fourth edge after it
falls.

* A core reset alone stops ``eq_valid`` and zeroes ``cdr_pred_phase`` from
  the fourth ``clk`` edge after ``rst_n`` falls, ignores the ADC and CDR
  inputs until its first functional edge, and returns the core's
  configuration to ``RUN`` 0 with no tone enabled; banks and regfiles keep
  their contents. The core shows the fabric a reset flag until 16 cycles
  after its first functional edge, and AHB accesses that need the core end
  with ERROR meanwhile; then the fabric sends its configuration again.
* A fabric reset alone returns the AHB registers to their reset values
  (``hreadyout`` low while in reset) and leaves the core running with its
  last configuration; an access in flight is completed or dropped by the
  core, and the fabric sends no request for 32 ``hclk`` cycles after its
  first functional edge.

In ``scan_mode`` both synchronizers are bypassed, as the specification
states under Clocks, resets and modes.

Test
----

Scan is full, with 16 chains, all rising-edge. ``scan_en`` selects the scan
inputs and opens every clock gate; ``scan_mode`` selects the reset ports in
place of the synchronizers. The modes: ``func`` (both 0), ``shift`` (both
1, clocks at 10 ns), ``capture`` (``scan_en`` 0, ``scan_mode`` 1, clocks
at speed).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Parity
   * - 0, 5, 10
     - ``clk``
     - 571
     - odd: the chain returns the complement of its input
   * - 1 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 572
     - even
   * - 15
     - ``hclk``
     - 153
     - odd

Each stage inverts (``SDFHx*`` has only QN). ``build/pjc/scan_chains.txt``
gives each chain's length, parity and end registers. The 15 ``clk`` chains
shift and capture on ``clk``, the ``hclk`` chain on ``hclk``; the chains
never mix clocks, so no lockup latch is needed.

Power
-----

Standard-cell power at TT from testbench activity on R10's routed netlist,
over each run's case window (own check ``make power``):

.. list-table::
   :header-rows: 1

   * - Load
     - Window
     - Standard cells
     - Of full load (limit)
     - With the SRAM figures (estimate)
   * - full load (``workload``)
     - 2,055.7 ns
     - 60.5 mW
     - 100%
     - 84.1 mW
   * - one engine of four (``partial``)
     - 2,055.7 ns
     - 31.4 mW
     - 51.9% (75%)
     - 55.0 mW
   * - two engines of four (``half``)
     - 2,055.7 ns
     - 41.8 mW
     - 69.1% (75%)
     - 65.4 mW
   * - idle (``idle``)
     - 696.3 ns
     - 2.04 mW
     - 3.4% (15%)
     - 25.6 mW

The requirements' partial load is one engine of three; with four engines
it lies between the one-of-four and two-of-four runs, and both meet the
limit, so it is bounded, not measured. The SRAMs add 23.6 mW (1.2 mW a bank,
1.6 mW a regfile, the specification's figures), an estimate, since the
kit's SRAM views carry no power data and are typical-only. Sign-off's own
power figure (52.7 mW over the whole workload run, with the SRAM
figures) is an estimate for the same reason.

What was run and what was not
-----------------------------

Run on R10's layout: the whole sign-off command in every mode at SS and FF
(and TT for slew and power), SIGNOFF PASS, then its release bars; the
project's own checks: SLVT share, utilization, power at four loads, the
shift of all 16 chains through the routed netlist, and a four-state reset
simulation of the RTL and the routed netlist; and the hold and clock-tree
records.

Not run, or run only in part:

* Timing with the SRAMs' real corners: their views are typical only, and
  sign-off derates them by 10%.
* The deck DRC ran on 38 of the die's 190 windows (sign-off's sample); the
  27,545 markers in 14 rules that stock blocks break too are not judged.
* LVS: the kit has no LVS deck. Sign-off traced the GDS's metal and vias to
  the cells' pins (no shorts, no opens, every port labelled); no device was
  extracted, and the SRAMs are black boxes.
* Netlist simulations run at zero delay; no SDF-annotated simulation.
* No ATPG or fault coverage: the scan check shifts patterns through the
  chains and compares them, it does not test the logic.
* Equivalence of the routed netlist to the RTL is proved with ``scan_en``
  at 0, so the scan multiplexers and chain order are checked by the shift
  simulation alone.
* Electromigration: ASAP7 gives no current limits.

Release 1.1
-----------

Release 1.1 adds FREEZE (CTRL bit 1) by an ECO on release 1.0's final
layout. Its figures come from the release run R11 (a clean checkout of
commit fde82f9: ``make signoff``, which rebuilds release 1.0 and then the
ECO, then the release bars of both). ``make views`` writes the ECO's views
into ``build/freeze/views`` beside those of release 1.0, with the same
files and the same contents as listed under Views.

For the integrating level:

* The outline, the ports, their pin shapes, layers and order, the supply
  pins and the grid are those of release 1.0. Sign-off's frozen check
  compared them with 1.0's layout and found no change, and every cell of
  release 1.0 that the change does not remove keeps its place.
* The clock trees are 1.0's, with 18 new flip-flops on existing leaves.
  The port registers' arrivals are unchanged, so 1.0's balancing holds.
* The timing views change where the new logic lies on a port path: the
  AHB inputs whose cones into the fabric's read data (``hrdata[1]`` now
  reads FREEZE) and request address were rebuilt. Take the 1.1 Liberty and
  SDC views, not 1.0's.
* Firmware must keep its own copy of CTRL and TONE_EN across a fabric
  reset, as the interface description says, since the fabric cannot show
  the core's configuration.

Scan keeps its 16 chains and their ends. Each new flip-flop adds one
inverting stage ahead of a register of 1.0 on the same clock leaf, so five
``clk`` chains and the ``hclk`` chain change length and some change parity.
``build/freeze/scan_chains.txt`` holds the table.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Parity
   * - 0
     - ``clk``
     - 571
     - odd
   * - 1, 2, 4, 7, 9 to 14
     - ``clk``
     - 572
     - even
   * - 3
     - ``clk``
     - 575
     - odd
   * - 5
     - ``clk``
     - 574
     - even
   * - 6, 8
     - ``clk``
     - 577
     - odd
   * - 15
     - ``hclk``
     - 154
     - even

Power of the ECO's routed netlist at TT, by the same own check and case
windows as release 1.0:

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load (limit)
     - With the SRAM figures (estimate)
   * - full load (``workload``)
     - 60.8 mW
     - 100%
     - 84.4 mW
   * - one engine of four (``partial``)
     - 31.5 mW
     - 51.8% (75%)
     - 55.1 mW
   * - two engines of four (``half``)
     - 41.9 mW
     - 69.0% (75%)
     - 65.5 mW
   * - idle (``idle``)
     - 2.05 mW
     - 3.4% (15%)
     - 25.6 mW

These runs play release 1.0's cases with FREEZE at 0. Full load with
FREEZE set (the ``frozen`` case: the workload's traffic and seeds with
FREEZE set from the first configuration) was measured in the release run of
release 1.2, R12, on the same layout: 61.1 mW, 100.5% of full load. It saves
nothing, since only the loop products' error operands stop and the
resonators run on.
Static IR drop in the ECO's sign-off is 1.41% (9.86 mV) on VDD and 1.41%
(9.89 mV) on VSS.

The same checks ran on the ECO as on release 1.0 (the whole sign-off
command with its frozen check and the ECO's targets, the own checks, and
equivalence of the routed netlist with the patched RTL), with the same
gaps as listed under What was run and what was not.


The three-engine macro ``pjc3`` (release 1.2)
---------------------------------------------

``pjc3`` is a second hard macro with release 1.1's function at three
engines (24 tones, 15 SRAMs). Every name that one chip needs to tell the two
apart is ``pjc3``: the LEF macro, the GDS top cell, the Liberty library
cell and the flat netlist's one module. The two macros' RTL sources share
their package and submodule names, so a chip-level simulation that holds
both takes their netlists, not their RTL. ``make views`` writes its views
into ``build/pjc3/views`` (``pjc3.gds``, ``pjc3.lef``, ``pjc3.v``,
``pjc3_SS.lib``, ``pjc3_FF.lib``, ``pjc3.spef``, ``pjc3_func.sdc``,
``pjc3_shift.sdc``, ``pjc3_capture.sdc``), with the contents listed under
Views. Its figures come from the release run R12 (see the runs table).

What differs from ``pjc`` for the integrating level:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3``
   * - die
     - 170.640 x 85.320 um (14,559.0 um2), core 168.480 x 83.160 um at
       (1.08, 1.08)
   * - pins
     - the same ports on the same edges and layers; ADC and equalizer pins
       lie between 9.4 and 35.5 um from the south edge, the CDR pins within
       13 um of the north edge's centre (85.32 um)
   * - supplies
     - ``VDD`` and ``VSS`` on M9 and M8 as for ``pjc``, 16 stripes each;
       static IR drop 1.3% (9.1 mV)
   * - ``clk`` insertion delay, SS (min / mean / max)
     - 230.3 / 246.3 / 264.0 ps, skew 33.7 ps; port registers within 8.0 ps
       of the mean
   * - ``clk`` insertion delay, FF
     - 131.6 / 142.9 / 152.8 ps, skew 21.2 ps; port registers within 7.1 ps
   * - ``hclk`` insertion delay, SS (FF)
     - mean 91.6 ps (53.0 ps), port registers within 2.6 ps (1.8 ps)
   * - SRAM clock pins
     - skewed on purpose, 183.6 to 326.1 ps at SS, no port path
   * - TONE_EN, tones 24 to 31, STATUS
     - see the interface description's section on ``pjc3``
   * - unread inputs
     - ``htrans[0]`` and ``hwdata[31:28]``: with 24 tones no register field
       takes write data bits 31:28

The top level should balance ``clk`` to 246.3 ps at SS (142.9 ps at FF) and
``hclk`` to 91.6 ps (53.0 ps) at the pins, as the Liberty models give it.
Port budgets, resets and the test modes are those of ``pjc``.

Scan has 16 chains, each stage inverting:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Parity
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 484
     - even
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 485
     - odd
   * - 15
     - ``hclk``
     - 142
     - even

``build/pjc3/scan_chains.txt`` gives each chain's end registers.

Power at TT from bench activity on the routed netlist (own check, windows
as for ``pjc``):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load (limit)
     - With the SRAM figures (estimate)
   * - full load (``workload``)
     - 51.1 mW
     - 100%
     - 71.5 mW
   * - one engine of three (``partial``)
     - 32.2 mW
     - 63.1% (75%)
     - 52.6 mW
   * - two engines of three (``half``)
     - 40.7 mW
     - 79.6% (none)
     - 61.1 mW
   * - idle (``idle``)
     - 1.99 mW
     - 3.9% (15%)
     - 22.4 mW
   * - full load with FREEZE set (``frozen``)
     - 51.2 mW
     - 100.2%
     - 71.6 mW

The requirements' partial load, one engine of three, is measured here
directly. The SRAMs add 20.4 mW at the specification's figures, an
estimate. The same checks ran on ``pjc3`` as on release 1.0, with the same
gaps as listed under What was run and what was not.

The speed grade ``pjc3_56g`` (release 1.3)
------------------------------------------

``pjc3_56g`` is ``pjc3`` closed at a 640 ps ``clk`` for lanes at
56.25 Gb/s. A chip swaps it for ``pjc3`` without touching its floorplan,
its top-level routing or its clock balance. ``make views`` writes its nine
views into ``build/pjc3_56g/views`` under the grade's name
(``pjc3_56g.gds``, ``pjc3_56g.lef``, ``pjc3_56g.v``, ``pjc3_56g_SS.lib``,
``pjc3_56g_FF.lib``, ``pjc3_56g.spef`` and the SDC of func, shift and
capture), so both grades' views can stand side by side.
Its figures come from the release run R13 (see the runs table), whose
layout of the grade equals its development run G3 in every figure.

What stays ``pjc3``'s:

- The die (170.640 x 85.320 um), the core and its rows.
- Every pin: name, direction, edge, layer, shape, position and order on its
  edge. The floorplan places them from ``pjc3``'s pin table, and the
  drop-in checks compare them, and the LEF abstract, with ``pjc3``'s.
- The supply pins and grid on M8 and M9.
- The 16 scan chains' ports, lengths (484, 485 and 142) and parities.
- Function, latency in ``clk`` cycles, register map and reset behaviour.
- The port budgets outside the macro in picoseconds, and the budgets of
  the AHB and scan ports at 50% of their clock.
- The mean ``clk`` arrival that the chip balances to, within 10 ps.

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3``
     - ``pjc3_56g``
   * - ``clk`` period
     - 678 ps
     - 640 ps
   * - wire bound of the crossings and of the reset ports
     - 678 ps
     - 640 ps
   * - mean ``clk`` arrival, all registers, SS (FF)
     - 246.3 ps (142.9 ps)
     - 251.3 ps (143.2 ps)
   * - mean ``clk`` arrival, port registers, SS (FF)
     - 244.5 ps (141.5 ps)
     - 246.1 ps (142.5 ps)
   * - ``clk`` skew at SS (FF)
     - 33.7 ps (21.2 ps)
     - 40.5 ps (20.9 ps)
   * - timing views
     - ``pjc3_SS.lib``, ``pjc3_FF.lib`` at 678 ps
     - ``pjc3_56g_SS.lib``, ``pjc3_56g_FF.lib`` at 640 ps
   * - standard-cell power at TT, full load
     - 51.1 mW
     - 54.5 mW (with the SRAM figures 76.1 mW, an estimate)
   * - SLVT share
     - 11.3%
     - 13.2%

A chip that has closed its paths to ``pjc3`` at 640 ps with 10 ps of
margin on each port path keeps them on the swap. Otherwise the paths to
the macro are timed again with the grade's views, as for any change of
the clock. The clock arrivals come from the clock-tree record of the
grade's layout (extracted wires, one corner a session); sign-off's
reference arrival for the port budgets moved from 225.9 to 230.0 ps at SS
and stayed at 132.3 ps at FF.

Power at TT from bench activity on the routed netlist with the bench's
clock at 640 ps (own check):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load (limit)
     - With the SRAM figures (estimate)
   * - full load (``workload``)
     - 54.5 mW
     - 100%
     - 76.1 mW
   * - one engine of three (``partial``)
     - 34.4 mW
     - 63.1% (75%)
     - 56.0 mW
   * - two engines of three (``half``)
     - 43.6 mW
     - 80.0% (none)
     - 65.2 mW
   * - idle (``idle``)
     - 2.00 mW
     - 3.7% (15%)
     - 23.6 mW
   * - full load with FREEZE set (``frozen``)
     - 54.6 mW
     - 100.2%
     - 76.3 mW

The SRAM figures scale with the clock (1.272 mW for each bank and
1.695 mW for each regfile). Static IR drop at sign-off's workload was
1.22% (8.56 mV) on VDD and 1.35% (9.42 mV) on VSS.

Sign-off's frozen comparison of the grade with ``pjc3`` (ports, pins, pin
order, outline) cannot run, since it looks for the grade's top module in
``pjc3``'s layout; the drop-in checks (``make pjc3_56g-dropin``) compare
the same items and the two LEF abstracts in its place, and passed in R13.
Until that check runs, the grade's sign-off verdict is SIGNOFF OPEN.

The power revision ``pjc3_lp`` (release 1.4)
--------------------------------------------

``pjc3_lp`` is a revision of ``pjc3`` with lower standard-cell power at
full load with FREEZE set, the state in which a lane spends most of its
life. It keeps the macro's name: the LEF macro, the GDS top cell, the
Liberty cell and the netlist's module are ``pjc3``, so a chip's netlist does
not change when it takes the revision. ``make views`` writes the
revision's views into ``build/pjc3_lp/views`` under the macro's file names
(``pjc3.gds``, ``pjc3.lef``, ``pjc3.v``, ``pjc3_SS.lib``, ``pjc3_FF.lib``,
``pjc3.spef``, ``pjc3_func.sdc``, ``pjc3_shift.sdc``,
``pjc3_capture.sdc``). Each names the revision where its format has a
place for it: the Liberty libraries are ``pjc3_lp_SS`` and ``pjc3_lp_FF``,
the GDS library is ``pjc3_lp``, and the LEF, netlist, SPEF and SDC files
open with a comment line ``macro pjc3, revision pjc3_lp``. Its figures come
from the release run R14 (see the runs table), whose layout of the
revision equals its development run L5, and ``pjc3``'s from the same run.

A chip swaps the GDS, the timing views (Liberty, SPEF and SDC), the
netlist and the power figures below, and regenerates its test patterns
from the revision's netlist. What stays ``pjc3``'s:

- The die, the core and its rows, and every pin with its direction,
  layer, shape, position and order; the LEF abstract equals ``pjc3``'s (the
  drop-in checks compare both).
- The supply pins and grid on M8 and M9, and the 16 scan ports.
- Function, latency in ``clk`` cycles, register map and reset behaviour.
- The mean ``clk`` arrival that the chip balances to, within 10 ps.

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - ``pjc3``
     - ``pjc3_lp``
   * - mean ``clk`` arrival, all registers, SS (FF)
     - 246.2 ps (142.8 ps)
     - 251.6 ps (148.2 ps)
   * - mean ``clk`` arrival, port registers, SS (FF)
     - 244.5 ps (141.5 ps)
     - 249.0 ps (145.1 ps)
   * - ``clk`` skew at SS (FF), registers
     - 33.7 ps (21.2 ps)
     - 35.8 ps (27.5 ps)
   * - ``hclk`` mean arrival at SS (FF)
     - 91.6 ps (53.0 ps)
     - 101.9 ps (57.9 ps)
   * - scan chains (lengths, parities)
     - 484 even and 485 odd on ``clk``, 142 even on ``hclk``
     - the table below
   * - SLVT share
     - 11.3%
     - 0.6%
   * - standard-cell power at TT, full load
     - 51.1 mW
     - 49.6 mW
   * - standard-cell power at TT, full load with FREEZE set
     - 51.2 mW
     - 37.9 mW

Scan has 16 chains, each stage inverting, stitched again by location with
the flip-flops that the revision adds; ``build/pjc3_lp/scan_chains.txt``
gives each chain's end registers.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Parity
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - ``clk``
     - 494
     - even
   * - 0, 3, 7, 11
     - ``clk``
     - 493
     - odd
   * - 15
     - ``hclk``
     - 142
     - even

Power at TT from bench activity on the routed netlist (own check, each
load beside ``pjc3``'s from the same run):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of its own full load (limit)
     - Of ``pjc3``'s full load (target)
     - With the SRAM figures (estimate)
   * - full load (``workload``)
     - 49.6 mW
     - 100%
     - 97.1% (90%, not met)
     - 70.0 mW
   * - full load with FREEZE set (``frozen``)
     - 37.9 mW
     - 76.4%
     - 74.2% (85%, and below ``pjc3``'s frozen 51.2 mW)
     - 58.3 mW
   * - one engine of three (``partial``)
     - 31.3 mW
     - 63.1% (75%)
     - 61.3%
     - 51.7 mW
   * - two engines of three (``half``)
     - 39.5 mW
     - 79.7% (none)
     - 77.4%
     - 59.9 mW
   * - idle (``idle``)
     - 1.90 mW
     - 3.8% (15%)
     - 3.7%
     - 22.3 mW

The SRAM figures are the specification's (1.2 mW a bank, 1.6 mW a regfile,
20.4 mW in all), estimates. In a frozen slot the revision also leaves the
coefficient regfile unwritten, which its Liberty model counts as about
half of that regfile's power; the specification's flat figures do not show
it.

The spare-cell base ``pjc3_spare`` (release 1.5)
------------------------------------------------

``pjc3_spare`` is the tape-out base of the macro: ``pjc3_lp`` laid out
again with 1,591 spare cells and an ECO reserve, so that a change found
after tape-out can be made in the metal masks alone. It keeps the macro's
name: the LEF macro, the GDS top cell, the Liberty cell and the netlist's
module are ``pjc3``. ``make views`` writes its nine views into
``build/pjc3_spare/views`` under the macro's file names; the Liberty
libraries are ``pjc3_spare_SS`` and ``pjc3_spare_FF``, the GDS library is
``pjc3_spare``, and the LEF, netlist, SPEF and SDC files open with a
comment line ``macro pjc3, revision pjc3_spare``. Its figures come from the
release run R15 (see the runs table).

A chip that takes the base swaps every view: the GDS, the LEF, the
netlist, the Liberty, SPEF and SDC files, and the power figures below. The
LEF abstract, the pins and the mean ``clk`` arrival that the chip balances
to are ``pjc3``'s (the drop-in checks compare them), so the chip's
floorplan, top-level routing and clock balance do not change. Function,
latency, register map and reset behaviour are ``pjc3``'s.

The spares are listed in ``runs/pjc3_spare_spares.tsv``, with each cell's
cluster, place, master, threshold and clock, which every build of the base
is checked against. The 80 spare flip-flops are in the scan chains; each
sits behind a clock gate of its own that opens in shift and in its
domain's reset, so the spares hold 0 from the first reset on and, in
capture without reset, hold their value. Test patterns are generated again
from the base's netlist, with this chain table
(``build/pjc3_spare/scan_chains.txt`` gives each chain's end registers):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Parity
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 498
     - even
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk``
     - 499
     - odd
   * - 15
     - ``hclk``
     - 150
     - even

The metal-only change ``pjc3_predoff`` (release 1.5)
----------------------------------------------------

``pjc3_predoff`` is the base with CTRL bit 2, PRED_OFF, made in metal
only: no cell is added, removed, moved or resized, the fill is untouched,
and only the change's 64 nets are routed again. The interface description
gives PRED_OFF, its edges at the CDR pin and the firmware sequence, which
writes TONE_EN and then CTRL, PRED_OFF included, after a fabric reset
alone. Its views stand in ``build/pjc3_predoff/views`` under the macro's
file names and name the level ``pjc3_predoff`` where the format has a
place for it, as the base's name the base.

For a chip that already holds the base:

- The masks that change are the routing layers of the change's nets,
  M1 to M7 and the vias between them (the change's record lists the
  wires and vias of each layer). The base layers, the fill and the M8 and
  M9 supply layers are the base's (sign-off's frozen comparison checks
  them).
- The views that change are the GDS, the netlist, the SPEF, the Liberty
  timing and the power figures. The LEF abstract and the pins are the
  base's and ``pjc3``'s (the drop-in check compares the LEF with
  ``pjc3``'s), and the SDC files differ from the base's in their comment
  line alone.
- The scan chains are the base's in length, parity and order, and shift
  does not change. Capture does: the two spare flip-flops that now hold
  CTRL's and the core's PRED_OFF capture on their load terms, and the 12
  CDR pin registers, ``hrdata[2]`` and ``request_data[24]`` take new
  logic, so test patterns are generated again from the change's netlist.

The compact derivative ``pjc3_compact`` (release 1.6)
-----------------------------------------------------

``pjc3_compact`` is a new macro: ``pjc3_lp``'s function with the spare
cells and ECO reserve of ``pjc3_spare`` in a die of 160.920 x 80.460 um
(12,947.6 um2), 88.9% of ``pjc3``'s. Its name is ``pjc3_compact`` in every
view (LEF macro, GDS top cell, Liberty cell, netlist module), and ``make
views`` writes its nine views into ``build/pjc3_compact/views`` as
``pjc3_compact.lef``, ``pjc3_compact.gds``, ``pjc3_compact.v``,
``pjc3_compact.spef``, ``pjc3_compact_SS.lib``, ``pjc3_compact_FF.lib`` and
the three modes' SDC files. It is not a drop-in: a chip that takes it
redraws the lane tile to the new outline.

What the chip keeps. The pin names, directions and layers are ``pjc3``'s,
every pin stays on its edge, and the order of the pins along each edge is
``pjc3``'s (checked against ``pjc3``'s final layout), so the lane tile's
nets keep their order at each edge and only the distances change. The ADC
pins span 8.940 to 24.780 um of the west edge and the equalizer pins 8.940
to 23.916 um of the east edge; the CDR pins stand between 80.220 and
86.940 um on the north edge, and ``clk`` at the middle of the south edge.
The supply pins are the M8 and M9 straps at ``pjc3``'s 10.8 um pitch, and
the 16 scan ports are ``pjc3``'s. Function, latency, register map and reset
behaviour are ``pjc3``'s.

Clock arrival. The tree is shallower in the smaller die. In R16 the mean
``clk`` arrival at the port registers is 235.4 ps at SS and 135.8 ps at FF,
9.1 and 5.7 ps before ``pjc3``'s, and the mean register arrival 12.2 and
8.3 ps before. A chip that balanced its lane clock to ``pjc3`` moves its
balance by that much; the Liberty views carry the new arrival.

Scan. The spare flip-flops and the 14 region reset registers are in the
chains, so test patterns are generated again from this netlist and chain
table (``build/pjc3_compact/scan_chains.txt`` gives each chain's end
registers):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Parity
   * - 2, 5, 8, 11, 14
     - ``clk``
     - 500
     - even
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``clk``
     - 499
     - odd
   * - 15
     - ``hclk``
     - 152
     - even

Spares and region gates. The 1,591 spares and the 56 region cells are
listed in ``runs/pjc3_compact_spares.tsv``, against which every build is
checked. Each spare flip-flop's clock gate hangs under its region's gate,
12 regions on ``clk`` of six grid clusters each and one region for each
register-block cluster on ``hclk``. A region's reset register takes its
domain's reset and, through an inverter, opens the region gate and the
region's spare gates in reset; ``scan_en`` opens them in shift. In
function every region gate is closed, so the spares draw no clock power.

A metal-only change that takes a spare flip-flop gives its spare gate the
change's enable, and opens the region: the region gate's enable moves
from the region's enable net either to an enable of the change, so that
the region clocks only when the new register loads or in reset (as the
first revision, ``pjc3_compact_predoff``, does), or to the output of the
region's tie-high cell (``spare_<region>_region_open``) for a register
that needs a free clock. The other regions stay closed. Reopening one
region by its tie-high costs the clock pins of its spare gates and its
clock net, as the level's power record states by region. The change's
equivalence reference follows the opened region
(``scripts/spare_reference.py`` from the layout's netlist, with the
enable named in the reference's terms).

The metal revision ``pjc3_compact_predoff`` (release 1.7)
--------------------------------------------------------

``pjc3_compact_predoff`` is ``pjc3_compact`` with CTRL bit 2, PRED_OFF,
made in metal only, as ``pjc3_predoff`` was on ``pjc3_spare``. It is a
drop-in for ``pjc3_compact``: every cell, the fill, the outline, the pins
and their order, the supply straps and the scan ports are the base's. Its
views stand in ``build/pjc3_compact_predoff/views`` under the macro's file
names (``pjc3_compact.lef`` and so on), and the Liberty library and the GDS
library are named ``pjc3_compact_predoff``, with a comment line in the
LEF, netlist and SDC files naming the revision. The interface
description gives PRED_OFF, its edges at the CDR pin and the firmware
sequence, which writes TONE_EN and then CTRL, PRED_OFF included, after a
fabric reset alone.

For a chip that already holds the base:

- Masks. The change's wiring is on M2 to M4 with vias V1 to V3 and their
  pads, so seven masks change: M1 (the pads of new V1 vias), V1, M2, V2,
  M3, V3 and M4. M5 to M9, V4 to V8, the base layers and the fill are the
  base's, which sign-off's frozen comparison holds; the revision's record
  lists the shapes added and removed by layer. ``pjc3_predoff`` changed
  13 masks (M1 to M7, V1 to V6).
- Views. The LEF abstract is the base's pin for pin and shape for shape
  (``scripts/compare_lef.py``), with the supply pins listed first and a
  comment line added. The SDC files differ from the base's in their
  comment line alone. The GDS, the netlist, the SPEF and the Liberty
  timing change. In R17's Liberty views the register port's timing moves
  most: ``hwdata[2]`` and ``hwdata[24]`` now reach the request data
  select, so their setup to ``hclk`` grows (``hwdata[2]`` by about 69 ps
  at SS), and the ``hclk`` minimum period that the model states grows by
  about 60 ps at SS, far inside the 2.5 ns period. The core ports, whose
  bits come from registers at the pins, move by a few picoseconds
  (``make pjc3_compact_predoff-lib-compare`` lists the largest
  differences).
- Clocks. The clock trees are untouched; in R17 the mean ``clk`` arrival
  at the port registers is the base's within 0.1 ps at SS and FF, so the chip's
  balancing stands.
- Test. The chains are the base's in length, parity and order, and shift
  does not change. In capture the two spare flip-flops that now hold
  CTRL's and the core's PRED_OFF load on their load terms, the 12 CDR pin
  registers, ``hrdata[2]`` and ``request_data[24]`` take new logic, and
  the spare regions ``k06`` (``clk``) and ``r00`` (``hclk``) open when
  their new enables are high: ``k06`` on the core's local reset or a
  request in service, ``r00`` on CTRL's load enable. Test patterns are
  generated again from the revision's netlist and the base's chain table.
- Spares. The change took 28 of the base's 1,591 spares (R17); the rest are
  counted by cluster in the revision's record. Both regions' tie-highs
  are still free for a later change that needs a free-running clock, at
  the cost the base's power record gives for each region.
