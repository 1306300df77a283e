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
   * - derivation of a level's sources (``scripts/derive_source.py``)
     - release 1.1's copy derived twice, and once with five engines
     - ``'^module pjc\b' matched 0 times, not once`` and ``ENGINES must be
       1 to 4``, exit 1 each
   * - fixed outline (floorplan stage)
     - ``pjc3``'s settings with 306 rows in place of 308, on its netlist
     - ``the netlist derives 308 rows of 3120 sites, and the outline of pjc3
       is fixed at 306 rows of 3120 sites``, exit 1
   * - power limits by engine count (``scripts/check_power.py``)
     - ``pjc3``'s two-engine report given as its one-engine one, and a
       package without ``ENGINES``
     - ``FAIL power: partial: 79.6% of full load is above 75%`` and ``no
       ENGINES value``, exit 1 each
   * - macro count by level (``scripts/check_floorplan.py --package``)
     - release 1.0's placed DEF against ``pjc3``'s package
     - ``FAIL macros ... 17 macros, not 15``, exit 1
   * - internal-signal checks (``make internal_checks``,
       ``make internal_mutants``)
     - copies of the RTL with control mutants 96 and 103 of the sign-off's
       mutants check, as patches in ``tb/internal``; and every run given
       a one-second time-out
     - mutant 96 fails ``a_copy_held`` in all twelve runs (``copy of the
       request changed ... at an edge that did not take it``), mutant 103
       fails ``a_gate_enable`` in banks, core_reset and tones (``clock gate
       enable 1, expected 0``), eight cycles in each; with the time-out
       all twelve runs fail
   * - freeze ECO patch (``scripts/eco_cones.py``)
     - a register pattern that names nothing, and the pattern list without
       the slot FREEZE pipeline
     - ``patterns that match no register: ['u_cdc.no_such_register']`` and
       ``new registers that no pattern names: [...slot_freeze[0]...]``,
       exit 1 each; a shift path through inverters, before the script
       followed them, stopped it with ``the shift path after ... leads to
       no scan input``
   * - patched copy (``scripts/eco_source.py``)
     - the patched design description in a folder without the sources
     - ``rtl/pjc_pkg.sv of the design description is not in ...``, exit 1
   * - frozen list (``scripts/frozen_except.py``)
     - the patch's record given in place of its list of removed gates
     - ``unexpected name 'registers changed: 388'``, exit 1
   * - freeze cases (the patched ``model/make_cases.py``)
     - the TONE_FREQ write's window moved into live error, on a scratch
       copy
     - ``freeze: D is not 0 around lines 1296 to 1359``; with that check
       off, ``outputs with landings at edges ... differ``
   * - drop-in floorplan (``scripts/check_floorplan.py --drop-in``)
     - pjc3's R12 build against copies of its final DEF with ``clk`` moved
       by one M5 track, with the die 1 um wider, and against release 1.0's
       final DEF
     - ``FAIL drop-in pins ... clk port 1 at (85.308, 0.042) N, not
       (85.356, 0.042) N``; ``FAIL drop-in die``; die, core, rows, pins and
       pin order all FAIL against release 1.0; exit 1 each. Without
       ``--drop-in`` the output for ``pjc`` and ``pjc3`` equalled the
       earlier script's line for line
   * - scan enable through inverter pairs (``scripts/check_floorplan.py``)
     - the grade's placed DEF with one inverter of the pair that placement
       repair put into the scan enable tree turned into a buffer
     - ``FAIL scan flip-flops``, exit 1 (the flip-flops behind it see the
       enable inverted)
   * - clock arrival against ``pjc3`` (``scripts/check_arrival.py``)
     - ``pjc3``'s R12 clock-tree record with the port registers' SS figures
       moved by 12 ps; the record cut inside a line, cut before the port
       registers' line, and without its ``clk`` section
     - ``FAIL clk port registers at SS: 256.5 ps against 244.5 ps,
       difference +12.0 ps (at most 10 ps)``; ``FAIL inputs ... unparsed
       line``; exit 1 each
   * - LEF abstracts (``scripts/compare_lef.py``)
     - ``pjc3``'s LEF renamed to ``pjc3_56g`` with ``clk``'s rectangle
       moved by 48 nm; the same LEF cut short; release 1.0's LEF
     - ``FAIL pins: 2 differences ... clk port 1 has M5 RECT 85.344 0
       85.368 0.084, which the reference has not``; ``FAIL inputs``; size
       and 939 shapes FAIL against release 1.0; exit 1 each. The renamed
       copy alone passed
   * - held-outline utilization (``scripts/check_layout.py utilization
       --held-max``)
     - ``pjc3``'s floorplan DEF with a bound of 60%
     - ``FAIL utilization: floorplan 62.91% in the held outline is above
       60%``, exit 1
   * - pin table (``scripts/pin_table.py``)
     - ``pjc3``'s final DEF with its pin count changed in the PINS line
     - ``pin_table: ... 424 pins read, 425 declared``, exit 1
   * - level of the constraints (``constraints/pjc_level.tcl``)
     - the constraints read with ``PJC_LEVEL`` unset, and with ``pjc4``
     - ``constraints: PJC_LEVEL names no level``; ``constraints: no core
       period for level pjc4``
   * - worst paths by class (``scripts/path_classes.tcl``)
     - no database named; a database that does not exist; a SPEF that
       does not exist; on scratch copies, a class that matches nothing and
       one with no timed end
     - ``path_classes: PJC_PATHS_DB is not set``, ``cannot read the
       database ...``, ``cannot read the parasitics ...``, exit 1 each,
       no report written

The records' scripts were run on H1's layout (a scratch run of the hold
record) for these bad inputs, and the freeze ECO's scripts on release 1.0's
R10 layout with the patched synthesis of this release.

The internal-signal checks bind checkers into every ``pjc_engine`` and into
``pjc_cdc`` and run all twelve bench runs of release 1.0 in the simulator.
From each unit's first local reset on, the engine's clock-gate enable must
equal what the specification states under Enables and seeding (any tone
enabled, a tone enabled within the last 16 cycles, a tone access waiting,
or the local reset), with the 16-cycle window kept by the checker from the
tone enables, and the core's copy of the fabric's request may change only
at the edge after the server, idle, sees its synchronized request, and must
then equal the fabric's request registers. The sign-off's bench may not
reach inside the design, and its mutants run a flattened copy, so these
checks are the project's own: the sign-off's mutants check still lists 96
and 103 as survivors.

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
- Mutant 103 shows only in runs that disable every tone of engine 1 and
  leave it without a tone access for 24 cycles: banks, core_reset and
  tones. The request-copy check takes its take condition from the RTL's own
  state and synchronized request, so a fault that moves the take edge is
  followed rather than caught, and a load that writes an unchanged value is
  not seen.
- Under a random two-state start the engine's own write-back assertions of
  release 1.0 fire before the first reset (seeds 1 and 5 of 1 to 5 in the
  simulator); the new checkers start at their unit's first local reset and
  stayed silent in all 40 such runs.

