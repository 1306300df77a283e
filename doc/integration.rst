Ventspils-PJC integration notes
===============================

``pjc`` is delivered as a hard macro for the retimer's top level. These
notes hold what the integrating level needs. Release 1.1, which adds the
adaptation freeze as an ECO on 1.0's layout, changes only what its own
section lists; the three-engine macro ``pjc3`` and the levels derived from
it follow in sections of their own.

The measured figures of every level (clock arrival, power, scan chains,
slacks, cells, IR drop, spares) are those of its delivered layout. They
are generated from the build folder of one release run, which the
integration figures name at their head, and each level's tables are taken
from there into its section. The rest of these notes holds for every run.

Release 1.8 lays out every level again from sources whose tone loops carry
fraction bits (the specification's resonator engines). For every level it
keeps the macro name, ports, pins and pin order, outline, supply pins,
port budgets, modes, register map, responses and latencies. It changes
the netlist and every view built from it: the scan chains' lengths and
parities (each engine adds 40 flip-flops), the clock arrival that the
Liberty views carry, and the timing and power figures.

Release 1.9 adds an engine's dither word to the tone loops' updates. It
keeps what release 1.8 keeps and changes the same views again (the
engines' flip-flop counts, the clock arrival, timing and power). Its
delivered layouts and every measured figure in these notes come from its
release run R22. In R22 ``pjc3_spare``'s and ``pjc3_predoff``'s ``clk``
port registers arrive 32.1 ps after ``pjc3``'s at SS and ``pjc3_56g``'s
mean register arrival 12.4 ps before it, each outside the 10 ps that a
drop-in keeps; the figures below give each level's own arrival.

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

Static IR drop is checked at sign-off with ideal supplies at the 17 M9 pin
shapes of each rail, against a limit of 2.5% (17.5 mV of 0.7 V). The SRAM
currents in it rest on the specification's estimates (1.2 mW a bank,
1.6 mW a regfile). The top level's own drop to the pins comes on top.

Layout figures
--------------

Sign-off's verdict, slacks, static drop of each rail and DRC sample, with
the cells and utilization of the final layout:

.. include:: integration_figures.rst
   :start-after: .. figures pjc layout
   :end-before: .. end of figures pjc layout

The setup slack is the worst of the three modes at SS, and the hold slacks
are the worst at SS and at FF. The minimum periods are those that the
Liberty views state to the top level's timer.

Clocks and balancing
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func, capture)
     - Period (shift)
   * - ``clk``
     - 678 ps
     - 10 ns
   * - ``hclk``
     - 2.5 ns
     - 10 ns

Insertion delay and skew of each group of clock pins, and the arrivals
that the top level balances to:

.. include:: integration_figures.rst
   :start-after: .. figures pjc arrival
   :end-before: .. end of figures pjc arrival

The port budgets count from the mean clock arrival at the registers. The
top level should balance its ``clk`` and ``hclk`` trees at the pins to
each clock's mean arrival at all registers, at SS and at FF; the port
registers lie within the distance given from that mean. Sign-off's own
mean counts the registers of one level and reads lower. The SRAM clock
pins are skewed on purpose and have no port path. Details: the clock-tree
run record.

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

.. include:: integration_figures.rst
   :start-after: .. figures pjc chains
   :end-before: .. end of figures pjc chains

Each stage inverts (``SDFHx*`` has only QN), so a chain of odd length
returns the complement of its input. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. ``build/pjc/scan_chains.txt`` gives each chain's length,
parity and end registers. The 15 ``clk`` chains shift and capture on
``clk``, the ``hclk`` chain on ``hclk``; the chains never mix clocks, so no
lockup latch is needed.

Power
-----

Standard-cell power at TT from testbench activity on the routed netlist,
over each case's window (own check ``make power``):

.. include:: integration_figures.rst
   :start-after: .. figures pjc power
   :end-before: .. end of figures pjc power

The limits are 75% of full load for the partial load and 15% for idle. The
requirements' partial load is one engine of three; with four engines it
lies between the one-of-four and two-of-four runs, and the check holds
both to the partial limit, so it is bounded, not measured. The last column
adds the SRAMs at the specification's figures (1.2 mW a bank, 1.6 mW a
regfile), an estimate, since the kit's SRAM views carry no power data and
are typical-only. Sign-off's own power figure (under Layout figures), over
the whole workload run with the SRAM figures, is an estimate for the same
reason.

What was run and what was not
-----------------------------

Run on the layout that the figures describe: the whole sign-off command in
every mode at SS and FF (and TT for slew and power), whose verdict, and
whether the release bars ran, stand under Layout figures; the project's
own checks: SLVT share, utilization, power at four loads, the shift of all
16 chains through the routed netlist, and a four-state reset simulation of
the RTL and the routed netlist; and the hold and clock-tree records.

Not run, or run only in part:

* Timing with the SRAMs' real corners: their views are typical only, and
  sign-off derates them by 10%.
* The deck DRC ran on sign-off's sample of the die's windows; the markers
  in rules that stock blocks break too are not judged. Both are counted
  under Layout figures.
* LVS: the kit has no LVS deck. Sign-off traces the GDS's metal and vias to
  the cells' pins (shorts, opens and every port's label); no device is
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
layout; ``make signoff`` rebuilds release 1.0 and then the ECO. ``make
views`` writes the ECO's views into ``build/freeze/views`` beside those of
release 1.0, with the same files and the same contents as listed under
Views.

For the integrating level:

* The outline, the ports, their pin shapes, layers and order, the supply
  pins and the grid are those of release 1.0. Sign-off's frozen check
  compares them with 1.0's layout, and every cell of release 1.0 that the
  change does not remove keeps its place.
* The clock trees are 1.0's, with the ECO's new flip-flops on existing
  leaves. The ECO has no clock-tree report of its own, so its balance table
  holds sign-off's mean arrival beside 1.0's, and the top level balances
  to 1.0's figures.
* The timing views change where the new logic lies on a port path: the
  AHB inputs whose cones into the fabric's read data (``hrdata[1]`` now
  reads FREEZE) and request address were rebuilt. Take the 1.1 Liberty and
  SDC views, not 1.0's.
* Firmware must keep its own copy of CTRL and TONE_EN across a fabric
  reset, as the interface description says, since the fabric cannot show
  the core's configuration.

The ECO's layout figures and clock balance:

.. include:: integration_figures.rst
   :start-after: .. figures pjc-freeze layout
   :end-before: .. end of figures pjc-freeze layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc-freeze arrival
   :end-before: .. end of figures pjc-freeze arrival

Scan keeps its 16 chains and their ends. Each new flip-flop adds one
inverting stage ahead of a register of 1.0 on the same clock leaf, so a
chain grows by the number of new flip-flops that it takes and changes
parity where that number is odd. ``build/freeze/scan_chains.txt`` holds
the table:

.. include:: integration_figures.rst
   :start-after: .. figures pjc-freeze chains
   :end-before: .. end of figures pjc-freeze chains

Power of the ECO's routed netlist at TT, by the same own check and case
windows as release 1.0, beside release 1.0's. Release 1.0's cases run with
FREEZE at 0; the ``frozen`` case plays the workload's traffic and seeds
with FREEZE set from the first configuration.

.. include:: integration_figures.rst
   :start-after: .. figures pjc-freeze power
   :end-before: .. end of figures pjc-freeze power

FREEZE stops only the loop products' error operands, and the resonators
run on, so the frozen load stays close to full load.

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
Views.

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
     - ``VDD`` and ``VSS`` on M9 and M8 as for ``pjc``, 16 stripes each
   * - SRAM clock pins
     - skewed on purpose, no port path
   * - TONE_EN, tones 24 to 31, STATUS
     - see the interface description's section on ``pjc3``
   * - unread inputs
     - ``htrans[0]`` and ``hwdata[31:28]``: with 24 tones no register field
       takes write data bits 31:28

The top level should balance ``clk`` and ``hclk`` at the pins to each
clock's mean arrival at all registers in the balance table below. Port
budgets, resets and the test modes are those of ``pjc``.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3 layout
   :end-before: .. end of figures pjc3 layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc3 arrival
   :end-before: .. end of figures pjc3 arrival

Scan has 16 chains, each stage inverting:

.. include:: integration_figures.rst
   :start-after: .. figures pjc3 chains
   :end-before: .. end of figures pjc3 chains

``build/pjc3/scan_chains.txt`` gives each chain's end registers.

Power at TT from bench activity on the routed netlist (own check, windows
as for ``pjc``):

.. include:: integration_figures.rst
   :start-after: .. figures pjc3 power
   :end-before: .. end of figures pjc3 power

The requirements' partial load, one engine of three, is measured here
directly and held to 75% of full load; two engines of three have no limit.
The last column adds the specification's SRAM figures, an estimate. The
same checks ran on ``pjc3`` as on release 1.0, with the same gaps as listed
under What was run and what was not.

The speed grade ``pjc3_56g`` (release 1.3)
------------------------------------------

``pjc3_56g`` is ``pjc3`` closed at a 640 ps ``clk`` for lanes at
56.25 Gb/s. A chip swaps it for ``pjc3`` without touching its floorplan,
its top-level routing or its clock balance. ``make views`` writes its nine
views into ``build/pjc3_56g/views`` under the grade's name
(``pjc3_56g.gds``, ``pjc3_56g.lef``, ``pjc3_56g.v``, ``pjc3_56g_SS.lib``,
``pjc3_56g_FF.lib``, ``pjc3_56g.spef`` and the SDC of func, shift and
capture), so both grades' views can stand side by side.

What stays ``pjc3``'s:

- The die (170.640 x 85.320 um), the core and its rows.
- Every pin: name, direction, edge, layer, shape, position and order on its
  edge. The floorplan places them from ``pjc3``'s pin table, and the
  drop-in checks compare them, and the LEF abstract, with ``pjc3``'s.
- The supply pins and grid on M8 and M9.
- The 16 scan chains' ports.
- Function, latency in ``clk`` cycles, register map and reset behaviour.
- The port budgets outside the macro in picoseconds, and the budgets of
  the AHB and scan ports at 50% of their clock.
- The mean ``clk`` arrival that the chip balances to, within 10 ps, which
  the drop-in check holds. Its result stands in the grade's layout
  figures and the differences in its balance table.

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
   * - timing views
     - ``pjc3_SS.lib``, ``pjc3_FF.lib`` at 678 ps
     - ``pjc3_56g_SS.lib``, ``pjc3_56g_FF.lib`` at 640 ps

A chip that has closed its paths to ``pjc3`` at 640 ps with 10 ps of
margin on each port path keeps them on the swap. Otherwise the paths to
the macro are timed again with the grade's views, as for any change of
the clock. The clock arrivals come from the clock-tree report of the
grade's layout (extracted wires, one corner a session), beside
``pjc3``'s, with sign-off's reference arrival for the port budgets:

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_56g layout
   :end-before: .. end of figures pjc3_56g layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_56g arrival
   :end-before: .. end of figures pjc3_56g arrival

The grade's scan chains, each stage inverting:

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_56g chains
   :end-before: .. end of figures pjc3_56g chains

Power at TT from bench activity on the routed netlist with the bench's
clock at 640 ps (own check), beside ``pjc3``'s at 678 ps:

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_56g power
   :end-before: .. end of figures pjc3_56g power

The SRAM figures scale with the clock (1.272 mW for each bank and
1.695 mW for each regfile).

Sign-off's frozen comparison of the grade with ``pjc3`` (ports, pins, pin
order, outline) cannot run, since it looks for the grade's top module in
``pjc3``'s layout; the drop-in checks (``make pjc3_56g-dropin``) compare
the same items and the two LEF abstracts in its place. Until that check
runs, the grade's sign-off verdict is SIGNOFF OPEN.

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
open with a comment line ``macro pjc3, revision pjc3_lp``.

A chip swaps the GDS, the timing views (Liberty, SPEF and SDC), the
netlist and the power figures below, and regenerates its test patterns
from the revision's netlist. What stays ``pjc3``'s:

- The die, the core and its rows, and every pin with its direction,
  layer, shape, position and order; the LEF abstract equals ``pjc3``'s (the
  drop-in checks compare both).
- The supply pins and grid on M8 and M9, and the 16 scan ports.
- Function, latency in ``clk`` cycles, register map and reset behaviour.
- The mean ``clk`` arrival that the chip balances to, within 10 ps, which
  the drop-in check holds. Its result stands in the revision's layout
  figures and the differences in its balance table; where the check
  failed, the chip balances to the revision's own arrival.

What changes is given in the revision's figures: the clock arrival beside
``pjc3``'s, the chain table, the SLVT share and the power of each load
beside ``pjc3``'s.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_lp layout
   :end-before: .. end of figures pjc3_lp layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_lp arrival
   :end-before: .. end of figures pjc3_lp arrival

Scan has 16 chains, each stage inverting, stitched again by location with
the flip-flops that the revision adds; ``build/pjc3_lp/scan_chains.txt``
gives each chain's end registers.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_lp chains
   :end-before: .. end of figures pjc3_lp chains

Power at TT from bench activity on the routed netlist (own check), each
load beside ``pjc3``'s from the same run:

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_lp power
   :end-before: .. end of figures pjc3_lp power

The revision's targets are full load at most 90% of ``pjc3``'s full load,
and full load with FREEZE set at most 85% of it and below ``pjc3``'s
frozen full load; the partial and idle limits are those of ``pjc3``. The
full-load target stays open after the revision's attempts (see its run
record). The SRAM figures are the specification's (1.2 mW a bank, 1.6 mW a
regfile), estimates. In a frozen slot the revision also leaves the
coefficient regfile unwritten, which its Liberty model counts as about
half of that regfile's power; the specification's flat figures do not show
it.

The spare-cell base ``pjc3_spare`` (release 1.5)
------------------------------------------------

``pjc3_spare`` is the tape-out base of the macro: ``pjc3_lp`` laid out
again with spare cells and an ECO reserve, so that a change found after
tape-out can be made in the metal masks alone. It keeps the macro's
name: the LEF macro, the GDS top cell, the Liberty cell and the netlist's
module are ``pjc3``. ``make views`` writes its nine views into
``build/pjc3_spare/views`` under the macro's file names; the Liberty
libraries are ``pjc3_spare_SS`` and ``pjc3_spare_FF``, the GDS library is
``pjc3_spare``, and the LEF, netlist, SPEF and SDC files open with a
comment line ``macro pjc3, revision pjc3_spare``.

A chip that takes the base swaps every view: the GDS, the LEF, the
netlist, the Liberty, SPEF and SDC files, and the power figures below. The
LEF abstract and the pins are ``pjc3``'s, and the mean ``clk`` arrival
that the chip balances to is ``pjc3``'s within 10 ps. The drop-in checks
compare them, and their result stands in the base's layout figures, so
the chip's floorplan, top-level routing and clock balance do not change.
Function, latency, register map and reset behaviour are ``pjc3``'s.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_spare layout
   :end-before: .. end of figures pjc3_spare layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_spare arrival
   :end-before: .. end of figures pjc3_spare arrival

The spares are listed in ``runs/pjc3_spare_spares.tsv``, with each cell's
cluster, place, master, threshold and clock, which every build of the base
is checked against. The spare flip-flops are in the scan chains; each
sits behind a clock gate of its own that opens in shift and in its
domain's reset, so the spares hold 0 from the first reset on and, in
capture without reset, hold their value. Test patterns are generated again
from the base's netlist, with this chain table
(``build/pjc3_spare/scan_chains.txt`` gives each chain's end registers):

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_spare chains
   :end-before: .. end of figures pjc3_spare chains

Power at TT from bench activity on the routed netlist (own check), each
load beside ``pjc3_lp``'s from the same run. The base's targets are full
load and full load with FREEZE set, each at most 1% above ``pjc3_lp``'s
same load; the partial and idle limits are those of ``pjc3``.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_spare power
   :end-before: .. end of figures pjc3_spare power

The metal-only change ``pjc3_predoff`` (release 1.5)
----------------------------------------------------

``pjc3_predoff`` is the base with CTRL bit 2, PRED_OFF, made in metal
only: no cell is added, removed, moved or resized, the fill is untouched,
and only the change's nets are routed again. The interface description
gives PRED_OFF, its edges at the CDR pin and the firmware sequence, which
writes TONE_EN and then CTRL, PRED_OFF included, after a fabric reset
alone. Its views stand in ``build/pjc3_predoff/views`` under the macro's
file names and name the level ``pjc3_predoff`` where the format has a
place for it, as the base's name the base.

For a chip that already holds the base:

- The masks that change are those of the routing layers and vias of the
  change's nets; the change's layout figures list them, and the change's
  record lists the wires and vias of each layer. The base layers, the
  fill and the M8 and M9 supply layers are the base's (sign-off's frozen
  comparison checks them).
- The views that change are the GDS, the netlist, the SPEF, the Liberty
  timing and the power figures. The LEF abstract and the pins are the
  base's and ``pjc3``'s (the drop-in check compares the LEF with
  ``pjc3``'s), and the SDC files differ from the base's in their comment
  line alone. The largest changes of the Liberty tables are listed below.
- The scan chains are the base's in length, parity and order, and shift
  does not change. Capture does: the two spare flip-flops that now hold
  CTRL's and the core's PRED_OFF capture on their load terms, and the 12
  CDR pin registers, ``hrdata[2]`` and ``request_data[24]`` take new
  logic, so test patterns are generated again from the change's netlist.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_predoff layout
   :end-before: .. end of figures pjc3_predoff layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_predoff arrival
   :end-before: .. end of figures pjc3_predoff arrival

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_predoff liberty
   :end-before: .. end of figures pjc3_predoff liberty

Power at TT from bench activity on the routed netlist (own check), with
PRED_OFF at 0, each load beside the base's from the same run. The change's
target is full load within 1% of the base's.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_predoff power
   :end-before: .. end of figures pjc3_predoff power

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

Clock arrival. The level's balance table gives its arrivals and their
differences from ``pjc3``'s. A chip that balanced its lane clock to
``pjc3`` moves its balance by that much; the Liberty views carry the new
tree.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact layout
   :end-before: .. end of figures pjc3_compact layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact arrival
   :end-before: .. end of figures pjc3_compact arrival

Scan. The spare flip-flops and each region's reset register are in the
chains, so test patterns are generated again from this netlist and chain
table (``build/pjc3_compact/scan_chains.txt`` gives each chain's end
registers):

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact chains
   :end-before: .. end of figures pjc3_compact chains

Spares and region gates. The spares and the region cells, counted in the
layout figures, are listed in ``runs/pjc3_compact_spares.tsv``, against
which every build is checked. Each spare flip-flop's clock gate hangs
under its region's gate, 12 regions on ``clk`` of six grid clusters each
and one region for each register-block cluster on ``hclk``. A region's reset register takes its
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

Power at TT from bench activity on the routed netlist (own check), each
load beside ``pjc3_lp``'s from the same run. The level's targets are those
of ``pjc3_spare``: full load and full load with FREEZE set, each at most 1%
above ``pjc3_lp``'s same load.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact power
   :end-before: .. end of figures pjc3_compact power

The metal revision ``pjc3_compact_predoff`` (release 1.7)
---------------------------------------------------------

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

- Masks. The metal stage routes the change on M2 to M4 only, so the masks
  that can change are M1 (the pads of new V1 vias), V1, M2, V2, M3, V3 and
  M4; the revision's layout figures list those that changed. M5 to M9, V4
  to V8, the base layers and the fill are the base's, which sign-off's
  frozen comparison and the drop-in check's held layers hold; the
  revision's record lists the shapes added and removed by layer.
- Views. The LEF abstract is the base's pin for pin and shape for shape
  (``scripts/compare_lef.py``), with the supply pins listed first and a
  comment line added. The SDC files differ from the base's in their
  comment line alone. The GDS, the netlist, the SPEF and the Liberty
  timing change. ``hwdata[2]`` and ``hwdata[24]`` now reach the request
  data select, which lengthens their setup to ``hclk``. The largest
  changes of the Liberty tables are listed below (``make
  pjc3_compact_predoff-lib-compare`` lists them too), and the minimum
  periods that the views state stand in the layout figures.
- Clocks. The clock trees are untouched. The balance table gives the
  arrival's difference from the base's, which the drop-in check holds
  within 1 ps; where it passes, the chip's balancing stands.
- Test. The chains are the base's in length, parity and order, and shift
  does not change. In capture the two spare flip-flops that now hold
  CTRL's and the core's PRED_OFF load on their load terms, the 12 CDR pin
  registers, ``hrdata[2]`` and ``request_data[24]`` take new logic, and
  the spare regions ``k06`` (``clk``) and ``r00`` (``hclk``) open when
  their new enables are high: ``k06`` on the core's local reset or a
  request in service, ``r00`` on CTRL's load enable. Test patterns are
  generated again from the revision's netlist and the base's chain table.
- Spares. The layout figures count the base's spares that the change
  took; the rest are counted by cluster in the revision's record. Both
  regions' tie-highs are still free for a later change that needs a
  free-running clock, at the cost the base's power record gives for each
  region.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact_predoff layout
   :end-before: .. end of figures pjc3_compact_predoff layout

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact_predoff arrival
   :end-before: .. end of figures pjc3_compact_predoff arrival

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact_predoff liberty
   :end-before: .. end of figures pjc3_compact_predoff liberty

Power at TT from bench activity on the routed netlist (own check), with
PRED_OFF at 0, each load beside the base's from the same run. The
revision's targets are full load, full load with FREEZE set, one engine of
three and idle, each at most 1% above the base's same load.

.. include:: integration_figures.rst
   :start-after: .. figures pjc3_compact_predoff power
   :end-before: .. end of figures pjc3_compact_predoff power
