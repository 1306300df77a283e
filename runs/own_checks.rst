Own checks and their failures on bad inputs
===========================================

Each check that the project writes was run once on a bad input and seen to
fail. The inputs were copies in the build folder; nothing here was
committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan and scan rules (``scripts/check_floorplan.py``)
     - R5's placed DEF with every macro turned to S
     - ``FAIL macros ... g_engine\[0\].u_engine.u_coef.u_rf in S, not R0 or
       MY`` and ``FAIL keep-outs``, exit 1
   * - GDS stream (``scripts/stream_gds.py``)
     - a DEF that does not exist
     - ``stream_gds: missing build/pjc/nothing.def``, exit 1
   * - equivalence (``make equiv``)
     - the placed netlist with the ``hreadyout`` output buffer turned into
       an inverter
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, the designs differ at
       ``hreadyout`` in frame 4
   * - SLVT share (``make slvt``)
     - the placed DEF with every LVT master renamed SLVT
     - ``37857 SLVT of 57941 standard cells, 65.34%``, ``FAIL slvt: 65.34%
       is above 25%``
   * - utilization (``make utilization``)
     - the placed DEF given as the floorplan
     - ``FAIL utilization: floorplan 64.22% is not within 1 point of 63%``
   * - power (``scripts/check_power.py``)
     - the full-load report given as the idle one
     - ``FAIL power: idle: 100.0% of full load is above 15%``; a report cut
       short and activity from another layout also fail
   * - scan shift (``make scan_shift``)
     - chain 3's length given as 573 instead of 572
     - ``chain 3: after 574 shifts scan_out is 1, expected 0``, ``SCAN SHIFT
       FAIL``
   * - four-state reset (``make reset_sim``)
     - a netlist whose ``hresp`` flip-flop holds its own value, and an RTL
       copy that leaves ``hreadyout`` out of its reset
     - ``95 unknown or wrong control outputs after reset``, ``RESET FAIL``;
       ``hreadyout high while the fabric is in reset``, ``RESET FAIL``
   * - hold classes (``scripts/hold_classes.py``)
     - a scene's path report removed, and then a path report cut short at
       100 kB
     - ``hold_classes: missing scene report .../shift_FF.json`` and
       ``hold_classes: unparsed .../func_FF.json: Unterminated string``,
       exit 1 each
   * - clock trees (``scripts/clock_tree.py``)
     - the FF table cut to 200 lines; an arrival replaced by ``x``; both
       tables without their SRAM pins
     - ``the corners differ in their pins: 9092 pins in one only``,
       ``clock_pins_SS.tsv:5: unparsed number``, ``clk lacks ['sram']``,
       exit 1 each
   * - views (``make views``)
     - R10's views with ``pjc_shift.sdc`` removed
     - ``view pjc_shift.sdc is missing or empty``, exit 2 from make

The records' scripts were run on H1's layout (a scratch run of the hold
record) for these bad inputs.

Known weaknesses:

- The RTL reset run does not catch a register left out of its reset
  branch when the synchronizer output is still unknown, because ``if
  (local_rst)`` then takes the other branch. The netlist run carries the
  unknown and catches it.
- The netlist simulations run at zero delay without timing checks, so
  they judge function only, and glitch power is not counted.
- Power uses the flow's own extraction, not sign-off's.
- Equivalence holds ``scan_en`` low, so the scan muxes and ``scan_out`` are
  compared only by the scan-shift simulation. A changed gate deep in the
  logic was once reported only as no answer after 15 minutes; the check
  still failed.
- The floorplan check counts the macros from ``ENGINES``. Until R5 it
  expected the 15 macros of three engines, which the four-engine layout
  would have failed.
