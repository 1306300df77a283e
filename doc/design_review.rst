Design review
=============

The plan was reviewed on the requirements and the plan alone, by readers who
had no part in it, each working concrete cases through it. A second reading
of the plan added cases S1 to S6. Every finding below shows a case that
fails on the plan as first written, the fix now in the specification, and the
test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The engine's error register reloads every 8 cycles, so the loop
       products of the last context of a frame see the next frame's error.
     - high
     - The frame's error is registered with the context at R+4 and travels
       with it.
     - bench runs workload and partial (all eight contexts, error changing
       every frame, bit-exact against the model)
   * - O2
     - A bank clocked by the stage's valid misses the first word after a gap,
       whose row is read at the edge that captures it.
     - medium
     - Bank clocks and chip enables follow RUN and waiting accesses only;
       only the pairs' registers are gated by valid.
     - bench run gaps (random gaps and single-word bursts, word by word)
   * - O3
     - A 16-cycle error latency holds only from the last sample of a frame.
     - medium
     - The specification counts the latency from the sample that completes
       a decimated output and names frame fill and slot wait as inherent.
     - bench run latency (step at the frame's last sample, measured at the
       ports)
   * - O4
     - A phase saturated to plus or minus 512 LSB maps +512 to index 64,
       which wraps to the -1/2 UI row.
     - medium
     - The phase saturates to [-512, +511] and the index is its top six bits.
     - bench run saturation (both ramp limits reached)
   * - E1
     - A toggle handshake misreads a reset of one domain alone after an odd
       or even number of control writes.
     - high
     - Four-phase level handshakes; the core serves only after seeing the
       request low once since its reset; the fabric resends the
       configuration when the core leaves reset.
     - bench runs core_reset and fabric_reset (after odd and even counts)
   * - E2
     - A one-sided reset completes an access that never ran, or runs one
       that nobody asked for.
     - high
     - Level handshakes; requests only while the synchronized acknowledge is
       low; a waiting access ends with ERROR when the core-reset flag rises.
     - bench runs core_reset and fabric_reset
   * - E3
     - RUN and tone enables checked on the fabric's copy let a bank or tone
       write through after a fabric reset alone.
     - high
     - The core checks its own RUN and enables and returns an error bit.
     - bench run fabric_reset
   * - E4
     - The summer keeps a disabled tone's last output once the engine's
       clock stops.
     - medium
     - Outputs are masked by the core's enables and cleared by the disabled
       slots that the engine's drain delivers.
     - bench run tones
   * - E5
     - The three kept samples have no reset, so the first word after
       power-up, a core reset or RUN rising uses stale samples.
     - medium
     - Kept samples are cleared on a core reset and at the edge after RUN
       rises.
     - bench runs run_edge and core_reset
   * - B1
     - A full 7 x 7 product in one stage comes to about 800 ps at SS.
     - high
     - All four taps' partial products and the rounding constant go into one
       carry-save tree over two cycles, with a single carry-propagate add.
     - placed timing at SS (runs table)
   * - B2
     - The engine-count rule can leave fewer engines than planned.
     - medium
     - None to the rule, which the requirements set. The counts for every
       engine count are recorded.
     - first synthesis counts (runs table), partial-load power
   * - S1
     - Closed clock gates block synchronous resets, so gated registers keep
       random valid and write-enable bits after power-up, and kept samples
       are not cleared when RUN rises during a valid gap.
     - high
     - Every functional gate is open while its unit's local reset is
       asserted, and the window gate opens for the clearing edge after RUN
       rises. After a core reset RUN is 0, so the first word after it
       always follows a RUN rise.
     - bench run core_reset (RUN falls after live traffic and rises again
       in a valid gap, and line 0 of workload is compared bit-exactly);
       assertions in every gated unit that its gate is open during the local
       reset and, for the window, at the edge after RUN rises
   * - S2
     - Re-enabling a tone adds its old output, held by the summer, for up to
       14 cycles.
     - medium
     - The summer's copy is cleared by the tone's disabled slots, which the
       engine's 16-cycle drain guarantees, so it is zero until the first new
       output.
     - bench run core_reset (all tones ringing, then disabled and enabled
       again, with ``cdr_pred_phase`` required to stay zero up to line 0);
       assertion in the summer that a tone's register is zero when its
       enable rises
   * - S3
     - A one-cycle core reset can pass unseen by the fabric and hang a
       waiting access.
     - high
     - The core-reset flag is held for 16 core cycles after reset.
     - bench run core_reset (one-cycle pulse while a tone write waits, and a
       second reset inside the first one's flag, after which the fabric must
       not see the reset end before the flag's last edge plus two ``hclk``
       edges)
   * - S4
     - A fabric reset during an access lets the core capture changing
       address and data, and a late acknowledge can complete a new access.
     - high
     - Request address and data registers have no reset and load only when a
       request is raised; the core works on its own copy; the fabric waits 32
       cycles after its reset before a new request.
     - bench run fabric_reset (a tone read, a tone write, a CTRL write and a
       bank write each in flight when ``hresetn`` falls in the address
       phase; the written word must hold its old or new value, the first
       access after the reset reads another tone, and no tone access may
       complete inside the guard)
   * - S5
     - Reset assertion reaches the local reset registers unsynchronized.
     - medium
     - The reset synchronizer's output passes a two-flip-flop ``pjc_sync``
       before it fans out, in both domains. Synthesis had also built the
       test-mode reset selection with a term that kept ``rst_n`` on a
       mission-mode path to the local reset registers. The selection is now
       made of kit cells that synthesis keeps.
     - crossing check of the sign-off command, which failed on that path in
       the first whole run and passes on the layout built from the kit-cell
       selection
   * - S6
     - When RUN rises in live traffic, the first word is captured before any
       bank read and leaves with stale coefficients.
     - medium
     - The ADC register's valid bit is qualified by the RUN value that
       enabled the bank read at the same edge.
     - bench run run_edge (a word every cycle while RUN is 0, and the first
       word after RUN rises compared bit-exactly)
   * - G1
     - The reference's Table I figures are not legible in the project's copy,
       so the optimum rotation for N = 3 cannot be read off.
     - low
     - Rotations derived from the reference's rule (Section II) and written
       in signed powers of two; open until the table is checked.
     - model self-test of the filter against its direct form

Release 1.1: adaptation freeze
------------------------------

The change for release 1.1 was reviewed on the requirements, the request
and the affected sections of the specification and the interface
description, before the RTL was settled, by a reader who had no part in
it. The reading worked through FREEZE toggled in mid-frame and on
consecutive frames, a tone access waiting when FREEZE changes, FREEZE with
RUN at 0, a tone enabled by the CTRL write that sets FREEZE, each reset
alone while frozen, scan capture of the new registers and the timing of the
coefficient write-back path. It found those cases defined and correct,
with the findings below, each now answered in the specification or the
interface description. No RTL, testbench or model was read, and no run was
made for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The select of a frozen tone's written field sits on the coefficient
       regfile's read-data path into the R+1 operand register, and the
       zero of the loop products' error on the error's shift into the R+4
       register. Neither path's slack is stated, and every cell of release
       1.0 keeps its place, so the regfile clock taps cannot move to give
       time back.
     - medium
     - Both selects stay off the coefficient write-back path, which is
       among the engine's longest. The slack of the new paths at SS and FF
       is taken from the ECO's layout and recorded with it.
     - the ECO record (worst paths through the new logic at SS and FF) and
       the sign-off timing of the ECO in every mode
   * - F2
     - If the core decoded a configuration from the request's address, a
       CTRL write with FREEZE 1 and RUN 0 would travel as address 0x200
       and be served as a write of TONE_EN into BANK[4] row 0.
     - medium
     - The request carries a configuration bit of its own, and the
       specification now says that the core takes a configuration on that
       bit alone.
     - bench run regmap of release 1.1 (rows 0 of banks 4 and 8 read back
       unchanged after a CTRL write with FREEZE set and RUN at 0)
   * - F3
     - The documents gave no rule for stitching the new flip-flops. With
       SDFH inverting at each stage, a chain that gains a stage changes its
       parity, and a tester program built from 1.0's chain table reads
       every pattern of that chain complemented.
     - medium
     - Each new flip-flop takes the clock leaf of a neighbouring register
       under the same gate and is stitched just ahead of a chained
       register, never at a chain's end. The ECO writes a new chain table,
       and the integration notes give its lengths and parities.
     - scan-shift simulation through every chain of the ECO's netlist;
       sign-off's shift-mode hold at FF
   * - F4
     - After a fabric reset CTRL and TONE_EN read 0, and firmware that has
       no copy of them writes CTRL with TONE_EN at 0, which disables every
       tone and loses the state that FREEZE was meant to keep. A CTRL write
       that the reset abandons may or may not have been taken by the core.
     - low
     - The interface description tells firmware to keep its own copy and
       to write TONE_EN and then CTRL with the same enables, and includes
       an abandoned CTRL write in the fabric-reset case.
     - bench run fabric_reset of release 1.1 (a fabric reset while frozen,
       then TONE_EN and CTRL written again with the same values and the
       watched tones' a and g read back unchanged)
   * - F5
     - The interface row for a tone write against the tone's write-back
       read as if a disabled tone of a frozen core also computed with the
       written value.
     - low
     - The row now names an enabled tone of a frozen core.
     - document reading
   * - F6
     - The documents said neither when a write to a frozen tone is
       acknowledged nor that configurations are applied at least 16 cycles
       apart, on which KA and KG of contexts 4 to 7 rely.
     - low
     - The specification states both.
     - assertion ``a_apply_spacing`` in ``pjc_cdc`` of release 1.1
       (configurations at least 16 cycles apart), in every bench run
   * - F7
     - Several rules stood in both documents, and the two fabric-reset
       texts already differed.
     - low
     - The port-level outcome is kept in the interface description and the
       mechanism in the specification.
     - document reading

Release 1.2: the three-engine macro ``pjc3``
--------------------------------------------

The derivative was reviewed on the requirements, the plan's derivative
section and the changed sections of the specification and the interface
description, before its floorplan was drawn, by a reader who had no part
in it. The reading worked through tone accesses 24 to 31, FREEZE and the
partial load at one engine of three, the front end and the middle engine
under the CDR pins, the 127 ADC and 145 equalizer pins on the shorter west
and east edges, and the cell and area figures against the limits, and found
them to hold: no regfile enters the CDR stretch (the middle engine's
halos end 13.3 um short of it on each side), the sample pins have 26.15 um
of M4 where they need about 14 um at two tracks a pin, and the outline
rule gives 14,559.0 um2 for the 15,000 um2 goal. The reader used the derived
sources and their first synthesis for widths and counts, and ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The run with two engines of three inherited ``pjc``'s 75% limit,
       which the requirements do not set; by 1.0's figures it would be
       about 80% and fail while the required case passes at about 61%.
     - medium
     - The limit applies to one engine of three on ``pjc3``; two of three
       are measured without a limit. The power check takes its limits from
       the level's engine count.
     - own power check on ``pjc3``'s routed layout
   * - D2
     - The outline was re-derived from every netlist, so a later synthesis
       could move every macro and pin of ``pjc3`` with no check failing,
       while the requirements fix the outline at RTL freeze.
     - low
     - Each level's settings hold its outline in rows and sites (308 by
       3,120 for ``pjc3``), and the floorplan stops on a netlist that
       derives another one.
     - floorplan stage of every layout run
   * - D3
     - The chain lengths of ``pjc3`` were not given, and by the inheriting
       clause release 1.1's ECO stitching rule would apply to a layout made
       from synthesis.
     - low
     - The specification gives ``pjc3``'s chain table and states that its
       chains are stitched as ``pjc``'s, after global placement.
     - scan-shift simulation on ``pjc3``'s routed netlist
   * - D4
     - The space between the middle engine's regfiles was given corner to
       corner (50 um); the clear space is 43.9 um, 39.6 um between halos.
     - low
     - Corrected.
     - document reading
   * - D5
     - Both macros' sources define ``pjc_pkg`` and the same submodules, so
       one RTL simulation cannot hold both.
     - low
     - What one chip holds is the hard views, whose names are all distinct.
       The integration notes say that a chip-level simulation takes the
       macros' netlists, each one flat module.
     - document reading
   * - D6
     - Full load with FREEZE set was planned but not among ``pjc3``'s power
       loads.
     - low
     - Added to the loads of ``pjc3`` and of release 1.1's layout.
     - own power check on both layouts

Release 1.3: the speed grade ``pjc3_56g``
-----------------------------------------

The plan's review of the grade gave three findings, which the limits and
the plan took up before the work began. The grade's own review read the
requirements, the plan's section on the grade, the locked limits, the
changed sections of the specification and the interface description and
the constraints, before synthesis at 640 ps, by a reader who had no part
in them. It worked the CDR port, a tone's slot through the SRAM access and
the 18x22 multiply, the comb's history path, the crossings against the
400 MHz fabric clock, hold at FF and in shift and capture, utilization and
routability in ``pjc3``'s outline, the SRAM taps and the power ratios,
with ``pjc3``'s R12 figures less 38 ps as its estimate, and ran no tool.
It found the crossings (+331 ps), the CDR output (+53 ps), the ADC inputs
and equalizer outputs, and the power ratios without a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - The first draft scaled the core port delays with the clock (256,
       288 and 416 ps), so a CDR error arriving 441 ps after the edge, as
       the requirements allow, would have met a macro closed for 204 ps
       inside.
     - high
     - The limits keep 271, 305 and 441 ps, leaving 349, 315 and 179 ps
       inside after uncertainty; the constraints take them unchanged.
     - sign-off's port budgets in func and capture at SS and FF; the port
       classes of the grade's path record
   * - V2
     - A new tree could move the port registers' clock, which a chip
       balanced to ``pjc3`` would not see, so setup at the chip and hold at
       the input ports would lose what it moved.
     - high
     - The drop-in holds the mean ``clk`` arrival within 10 ps of
       ``pjc3``'s at SS and FF, at the port registers and at all registers,
       as an own check from the clock-tree record.
     - ``make pjc3_56g-dropin`` (``scripts/check_arrival.py``), seen to
       fail on a report moved by 12 ps
   * - V3
     - The planned-size setting was read as a ceiling.
     - medium
     - None to the figure; sign-off accepts 1.5 times it.
     - the first synthesis's count (48,448) in the grade's record
   * - S1
     - The CDR input was expected 4.9 ps short at SS (R12's 33.1 ps less
       38 ps), with 11.0 ps of hold at FF, so faster cells would trade
       directly against hold; its registers already sit at the pins.
     - high
     - Closed by the flow without a change of its own. The registers are
       clocked 37.5 ps before the mean at SS and 17 ps after it at FF; an
       SLVT input buffer and gate and one hold buffer a bit gave +8.4 ps
       setup at SS (run G3) and +10.6 ps hold at FF (run G2).
     - sign-off's port budgets; the CDR input class of the path record
   * - S2
     - The reference arrival quoted as the port registers' (246.3 and
       142.9 ps) is the mean of all registers; the port registers' is
       244.5 and 141.5 ps, and sign-off's reference for the budgets
       another figure again.
     - medium
     - The documents give both figures from the same record, and the
       check holds both groups to 10 ps, from reports of the same script
       on extracted wires.
     - ``make pjc3_56g-dropin``
   * - S3
     - The comb's history path was expected 13.9 ps short, and no cycle
       may be added to it.
     - medium
     - Closed by synthesis at 640 ps and placement: 17.6 ps at the final
       stage; no retiming.
     - the comb class of the path record; sign-off setup
   * - S4
     - The engines' carry-save product stages and the summer were
       expected up to 12.8 ps short.
     - medium
     - Synthesis at 640 ps and SLVT at placement closed them; the one end
       that failed at placement (four ``FAx1`` in a row) needed SLVT there.
     - the engine and summer classes of the path record; run G1
   * - S5
     - The grade starts above 63%, and both own utilization checks held
       63% within 1 point.
     - medium
     - The departure is the drop-in's, stated in the specification; for a
       held outline the checks hold the floorplan to at most 70% instead
       and print the figure. The global routes at placement ended with no
       overflow.
     - own utilization checks (63.6% at the floorplan); the placement
       record's global route
   * - S6
     - The SRAM taps keep 80 ps of setup in hand in picoseconds, so at
       640 ps they give less skew and more hold must come from buffers.
     - medium
     - Left as it is: the grade's SRAM address and data inputs took 51
       and 209 hold buffers, against 61 and 211 in ``pjc3``.
     - the hold record by class
   * - S7
     - The grade had no sign-off configuration or CI entry, and
       ``pjc3``'s configuration did not name its level for the
       constraints.
     - medium
     - ``signoff/pjc3_56g.toml``; every configuration names its level in
       each mode; CI and the release run carry the grade.
     - ``signoff validate``; CI; the constraints stop on a missing level
   * - S8
     - Nothing checked that the grade drops in: a moved pin or layer would
       have passed the limits.
     - low
     - The pins are placed from ``pjc3``'s pin table, and the drop-in
       checks compare die, core, rows, pins, pin order and the LEF
       abstract with ``pjc3``'s.
     - ``make pjc3_56g-dropin`` and the floorplan check in CI, each seen
       to fail on a pin moved by one track
   * - S9
     - Every closure lever spends hold at FF.
     - low
     - Hold is judged at every stage; the grade ended at +6.5 ps at FF with
       1,137 hold buffers (``pjc3`` 1,129).
     - sign-off hold at FF in all modes; the hold record
   * - S10
     - The interface notes said that a chip keeps its paths on the swap,
       which needs 10 ps of margin at the chip, and 95,000 was called twice
       an estimate of 48,000 to 52,000.
     - low
     - Both corrected.
     - document reading

A second reading of the same material, started with the same cases, gave
the same three high and medium points on the CDR input, the comb and the
utilization checks, and two more: the pins were not held, since the pin
placer and the scan stitching place pins from the grade's own netlist
(answered by S8's pin table), and the SRAM tap rule reaches no failing
path (no change).

Release 1.4: the power revision ``pjc3_lp``
-------------------------------------------

The plan's review of the revision gave five findings (P1 to P5), which the
plan took up before the work began. The revision's own review read the
requirements, the plan's section on the revision, the limits, the
breakdown of ``pjc3``'s power, the changed sections of the specification
and the interface description, the patch, the derived engine and the
checker of held slots, by a reader who had no part in them. It came after
the first version of the patch had been synthesized and laid out (runs L1
and L2), not before, and it read L2's figures. It worked a frozen slot
that carries a tone write, FREEZE set and cleared at a frame boundary with
contexts 3 to 7 of the old frame in flight, a core reset and a fabric reset
while frozen, scan capture with the new enables, the timing of the new
enables on the engine's paths, and the power windows. It found no
functional or timing fault in the patch, and six findings (R1 to R6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Isolating a frozen slot could give a frozen tone another slot's
       coefficients or drop a tone write, which is stored only through the
       write-back; ``slot_freeze`` ended at R+3, so an enable from the
       core's FREEZE copy would treat contexts 3 to 7 of the old frame with
       the new value.
     - high
     - FREEZE travels with the slot to R+6; only a frozen slot without a
       tone write is held, by its write enable and register enables; a
       slot with a tone write is never held.
     - the locked bench on the patched copy (sign-off bench); the checker
       of held slots and its mutants ``hold_write`` and ``hold_core``
       (``make pjc3_lp-internal``); sign-off's mutants on the revision
   * - P2
     - Sign-off's figure and the own check judge different windows, and a
       frozen saving shows in neither sign-off figure.
     - medium
     - The sign-off goal takes 5% of ``pjc3``'s standard-cell part, and
       each record states its window. The breakdown gives both windows.
     - sign-off power of ``pjc3`` and the revision in the release run; the
       breakdown record
   * - P3
     - Holding ``s1`` and ``s`` at R+4 would put a gate or a select on the
       engine's longest paths, and a select on the write data on the R+6
       path.
     - medium
     - Register enables only; no gate or select on data from R+4 to R+6;
       ``s1`` and ``s`` themselves are not held (see R2 for the copies that
       the loop products now read).
     - worst paths by class against ``pjc3``; sign-off timing
   * - P4
     - The frozen target had no budget.
     - medium
     - 85% of ``pjc3``'s full load and below ``pjc3``'s frozen load, sized
       from the breakdown, judged against both of ``pjc3``'s loads in one
       run.
     - ``make pjc3_lp-dropin`` (power at five loads beside ``pjc3``'s)
   * - P5
     - The chains change under the same macro name, so old patterns would
       shift into chains of another length and parity.
     - medium
     - The revision's own chain table, and the integration notes tell a
       chip to generate its patterns again from the revision's netlist.
     - the scan-shift simulation against the revision's table
   * - R1
     - The measures' expected savings (2.8 to 4.6 mW) did not cover the
       5.11 mW that the full-load target needs, and L2 measured 97.5%.
     - high
     - Not closed. The measures were judged one run each, and the target
       is listed as pending with its best figure and what limits it.
     - the own power check on each run of the record
   * - R2
     - A zero error operand does not quiet the loop products' multipliers:
       the multiplier is Booth-recoded from ``s1[4]`` and ``s[4]``, so a
       negative digit still gives an all-ones row, and about 8 mW of
       multiplier cone stays in the frozen load.
     - high
     - The patch gives the loop products copies of ``s1`` and ``s`` at R+4
       (``s1_loop``, ``s_loop``), loaded from the same inputs as ``s1[4]``
       and ``s[4]`` in slots that are not held, and holds the error
       operands there too. This adds a load on the R+3 to R+4 nets and an
       enable, and no gate or select on data.
     - the frozen load of the own check; the checker's operand assertion
       and the mutant ``hold_operands``
   * - R3
     - The 60 ps clock edge at the registers raises the flip-flops'
       clock-pin energy by about 4%, which the measure's expectation did
       not net out.
     - medium
     - The measure was dropped: in L2 it saved 0.2 mW in the clock group
       and moved the port registers' clock 35.6 ps later at SS.
     - the drop-in arrival check on L2
   * - R4
     - The checker's assertion on held write data passes a gate left open,
       since a held slot reloads the value that it holds.
     - low
     - Not closed at RTL. The frozen load of the own check shows an open
       gate as power; a check of the held gates' toggles on the frozen
       netlist run was not written.
     - listed as open
   * - R5
     - The goal's arithmetic: 45.757 - 0.478 is 45.279, not 45.278.
     - low
     - The goal is 45.27885 rounded down to 45.278 mW; the specification
       says so.
     - ``signoff/pjc3_lp.toml``
   * - R6
     - Figures and names in the documents: six flip-flops added, not 18;
       5.1 mW in the x2 to x4 flip-flops, not 4.8; TONE_FREQ and
       TONE_GAIN, not TONE_A and TONE_G.
     - low
     - Corrected.
     - document reading

Release 1.5: the spare-cell base ``pjc3_spare`` and the change ``pjc3_predoff``
-------------------------------------------------------------------------------

The plan's review of the release gave five findings (T1 to T5), which the
plan took up before the work began. The spare plan in the specification
was then read by a reviewer who had no part in it, before the base was
placed, with the flow scripts, the constraints and the power revision's
run record, and with queries of ``pjc3_lp``'s routed layout standing in
for the base. It worked a spare gate on a reserved path of each port bank,
a spare ``hclk`` flip-flop used as a new CTRL bit, a spare flip-flop in a
chain in shift and capture, spares under the tree build, the repairs and
both recovery passes, equivalence of a netlist with spares (a small probe
proved equal), and the spares' clock power. It gave findings S1 to S10.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The base left no setup room for an inserted gate: the recovery
       gives every path's slack beyond 5 ps away, and metal only forbids
       resizing the path's own cells.
     - high
     - An ECO reserve on the paths into the output port, configuration and
       register-block registers, held through every repair and recovery
       pass (see S1 to S3 for its scope and size).
     - the base's trial insertion and worst paths by class; the change's
       sign-off slack
   * - T2
     - The change's routing could move other nets and the clock trunks
       unseen.
     - high
     - Only the change's nets are routed, in a copy where every other net
       is special wiring; a change that rewires a clock net stops the
       stage. Nets rerouted is a goal at most the change's own nets, M8 and
       M9 are held layers, and the arrival check runs again.
     - sign-off's frozen figures and the drop-in check on ``pjc3_predoff``
   * - T3
     - Share, grid and mix did not agree.
     - medium
     - The plan defines each cluster's contents and derives the share and
       utilization from them, with port clusters sized per port bit.
     - the spare table and the base's utilization in its record
   * - T4
     - Fixed spares conflict with the tree build and the recovery passes.
     - medium
     - The tree is built with the spare flip-flops free; they are then
       fixed and held, and excluded by name from relocation, repair, sizing
       and both recovery passes. The final database is checked against the
       spare table.
     - the spare-table check in ``make signoff``, seen to fail on a bad
       table
   * - T5
     - Nothing required the change's own tests to pass.
     - medium
     - The level's copy of the design description gains a PRED_OFF run,
       and every bench item must pass with none pending.
     - sign-off's bench and gate simulation on ``pjc3_predoff``
   * - S1
     - The reserve cannot be held on the CDR input paths, whose two hold
       buffers leave 6 to 23 ps of setup; 45 ps of uncertainty there would
       leave hold short at FF.
     - high
     - Registers behind input ports are out of the reserve. A change to an
       input bit goes on the stage after its pin register.
     - the trial insertion on the stage after the CDR inputs; hold and
       path classes of the base
   * - S2
     - The recovery's floor is the lesser of the worst slack and 5 ps, so
       a reserved path short of its reserve would let both passes take
       every other path down to that slack.
     - high
     - With a reserve the floor is the 5 ps margin, and the stage stops if
       a reserved path is short before the recovery.
     - the routed repair stage's log; final path classes; sign-off timing
   * - S3
     - 25 ps is too small: an LVT ``AND2x2`` takes 29 to 43 ps on these
       paths, and a grid spare's detour is up to 28 um of routed wire.
     - medium
     - The reserve is 45 ps.
     - the trial insertion
   * - S4
     - The plan's +6.5 ps was the summer class's worst path, not a path
       into the CDR pin registers (over 200 ps). Paths from the
       configuration registers into the core end near 6 ps.
     - medium
     - Figure corrected; the plan states that a gate elsewhere in the core
       finds the core's margin of about 6 ps.
     - worst paths by class against ``pjc3_lp``
   * - S5
     - The frozen-load target is tight on the plan's own numbers.
     - medium
     - None: the targets are the release's. The expected cost is 0.35 mW
       (0.9% of the frozen load), and the plan states how little is left
       for the spread of a new layout.
     - the project's power check beside ``pjc3_lp`` in one run
   * - S6
     - The new CTRL bit case was not worked: the request address carries
       all ten configuration bits.
     - medium
     - The plan works it: ``request_data[27:24]`` can carry up to four new
       bits; an ``hclk`` and a ``clk`` spare flip-flop and about eight
       gates.
     - the change ``pjc3_predoff`` (equivalence with its patched RTL and
       its bench)
   * - S7
     - The tree builder may resize the free spare flip-flops and gates.
     - medium
     - After the tree any resized spare goes back to the plan's cell.
     - the spare-table check at the final stage
   * - S8
     - A spare flip-flop at a chain end leaves a scan output unknown in
       normal operation, since it is never reset.
     - low
     - No chain ends on a spare flip-flop.
     - the chain table and the scan-shift check
   * - S9
     - Wording: the spared kinds are a complete two-input set rather than
       the most used; the share is 3.1%; the port groups of the ADC and
       equalizer banks only force a bit low.
     - low
     - Wording fixed. A grid cluster's inverter and ``OR2x2`` force a bit
       high.
     - reading of the plan
   * - S10
     - An uncertainty set on a clock pin replaces the clock's own rather
       than adding to it, and a walk from input ports through four cells
       loses registers once hold buffers stand.
     - low
     - The pins get 20 + 45 ps. Only output port registers are found by a
       walk, through buffers and inverters, so the count stays the same at
       every stage.
     - the reserve's register count in each stage's log

The change was then read by a second reviewer with no part in it, before
its synthesis: the specification's and the interface's sections on
PRED_OFF, the patch and the patched copy, the spare plan and the metal
stage's scripts. The reviewer ran the copy's model self-test and its
``regmap_predoff`` run, seven RTL mutants in a scratch copy, a timing trial
of a spare gate ahead of each CDR pin register on the base's route stage,
a dry run of the metal stage with zero-delay gate-level runs of its
netlist, and a small equivalence probe. It worked the PRED_OFF run's
cases, scan capture with the used spare flip-flops, the CDR output path
through a spare gate and a used spare flip-flop's clock-gate enable in
reset. It found no functional fault, and gave findings C1 to C10.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Capture changes but the interface said nothing of test: the two used
       spare flip-flops now capture, and the 12 CDR pin registers,
       ``hrdata[2]`` and ``request_data[24]`` have new cones.
     - medium
     - The interface and the integration notes state that the chains are
       the base's and that patterns are generated again from the change's
       netlist.
     - the scan-shift check of the change against the base's chain table
   * - C2
     - The reset of ``cfg_pred_off`` cannot be seen at the ports, so a
       mutant that deletes it passes the bench.
     - medium
     - An internal-signal checker of both PRED_OFF registers in reset, with
       that mutant (``config_reset``).
     - ``make pjc3_predoff-internal`` (11 of 11 mutants caught in the
       development run)
   * - C3
     - The metal patch named an inverter of ``u_regs.local_rst`` that the
       base's layout had rebuilt, so the stage stopped.
     - medium
     - The net is named by a pin of the CTRL load enable that reads it. The
       stage stops on any name that the base lacks.
     - the metal stage on the base's final database
   * - C4
     - A CTRL write applied by the core in the last edges before a core
       reset can end with ERROR while the pin shows the prediction for up
       to 2 cycles after ``rst_n`` falls (FREEZE has the same race).
     - low
     - Wording: the pin is zero from the fourth edge after ``rst_n``
       falls, and a write refused for a core reset may have been applied
       just before it.
     - none at the ports
   * - C5
     - The bench's access after a core reset is accepted in the second
       cycle in which the fabric sees the reset flag low, not the first.
     - low
     - None in the bench as released: the specification names the cycle
       that the run takes. Listed as a weakness.
     - ``regmap_predoff``
   * - C6
     - The fabric-reset row left out that a CTRL write abandoned by the
       reset may still be applied by the core.
     - low
     - Wording added.
     - reading
   * - C7
     - ``predoff_clear`` runs without ADC words, so words across a clear are
       not compared with the model.
     - low
     - None: ``predoff_set`` compares words across a set, and the words do
       not depend on PRED_OFF by construction. Listed as a weakness.
     - ``regmap_predoff``
   * - C8
     - The mapping takes 23 gates, not the 19 counted from the RTL.
     - low
     - The mapped count is given; the complement is not stored in the
       ``hclk`` spare, since equivalence compares registers by value.
     - the metal stage's log of spares taken
   * - C9
     - The base never times the used spares, whose enables are tied.
     - low
     - Sign-off times every endpoint of the change, the used spares' data
       and enable pins included.
     - sign-off timing of ``pjc3_predoff``
   * - C10
     - The base's final stage stopped on 56 scan inputs fed by spare
       flip-flops, which launch nothing outside shift.
     - low
     - The final stage exempts exactly those ends, and the run record gives
       their count.
     - the final stages of the base and the change

Release 1.6: the compact derivative ``pjc3_compact``
----------------------------------------------------

The plan's review of the release gave four findings (K1 to K4), which the
plan took up before the work began. The plan as taken up, with its region
gates, and the project as built for it were then read by a reviewer who
had no part in them: the requirements, the specification's and the interface's
sections on the derivative and on release 1.5, the spare, region, reserve,
clock tree, final and metal stages, the constraints, the equivalence
reference, the spare table and the base's sign-off configuration. This
came before the base was placed with spares. The reviewer read run C0's
reports and DEFs (``pjc3_lp``'s netlist placed, routed and finished in the
290-row outline without spares) and R15's builds and sign-off reports of
``pjc3_lp`` and ``pjc3_spare``, worked the grid and region placement of
the spare stage on C0's macro places in a short script, and wrote one
small netlist with the layout tool to see how it names a net that shares
an instance's name. No layout or sign-off run was made, so every slack
and power figure below for the base is an estimate from those runs.

The plan's own findings and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Fix in the plan
     - Covered by
   * - K1
     - The outline is 290 rows of 2,940 sites, held by the level's
       settings.
     - C0 and C2's floorplans (die 160.920 x 80.460 um, 70.6%); the
       floorplan check's bound for the level; sign-off's die_area_um2 of
       12,948 um2 against at most 13,103.2 in C2 and R16
   * - K2
     - Row density planned per band; one placement and global route of
       ``pjc3_lp``'s netlist in the outline first; no overflow before
       detailed routing.
     - C0 (no overflow, bands 78.6%, 74.9%, 73.3% placed); C1 and C2 with
       their bands and congestion
   * - K3
     - Enables of the spare and region gates from a reset register in each
       region.
     - C2's enable report (348 ps and more at SS in function and capture)
       and its trial that ties region ``k07`` open (412 ps and more)
   * - K4
     - Region gates, one for six grid clusters and one for each
       register-block cluster, each with a tie-high to reopen it.
     - C2 and R16's power (idle 98.7% of ``pjc3_lp``'s, the spare gates
       at no clock power); R16's reopening cost by region

The review of the plan as taken up:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - The layout's netlist cannot be read. ``flow/spare_regions.tcl``
       creates the region register as the instance
       ``spare_<region>_region_copy`` (line 56) and names its output net
       ``spare_<region>_region_copy`` too (line 57). The final stage's
       netlist then declares a wire and an instance of one name in one
       module, 14 times. The layout tool writes them so, and Verilator
       ("Instance has the same name as variable"), Icarus and Yosys reject
       such a module, so sign-off's gate-level bench and every reader of
       the netlist stop on the base.
     - high
     - The net takes a name of its own (for example
       ``spare_<region>_region_state``). A flow check fails on any net
       that shares an instance's name.
     - fixed before the base was placed (``spare_<region>_region_state``);
       C2's sign-off passed gatesim (24 of 24) and equivalence (6 of 6); the
       final stage's new check failed on C2's ECO database with one net
       renamed as its register
   * - Q2
     - The placer's density ignores the hold room. The soft strips beside
       the SRAM pins take 576 um2 of rows (5.7%), which the global placer
       keeps nearly empty (49 um2 of cells at C0's placement). Outside
       them C0 placed its cells at 78.6%, 78.6% and 78.4% in the strip,
       south and north bands, so the density of 0.78 already binds, and
       finished at 80.8%, 81.1% and 80.6%. The spares and region cells
       (198 um2, fixed before the timing-driven placement) take the
       placer's own rows to about 80.6% against its 0.78, and all three
       bands to about 83.6%, 83.3% and 82.4% at the final stage, two to
       three points above what C0 routed. The strips are not needed at
       that size: at C0's final stage each regfile strip holds 3.1 to
       7.7 um2 of its 63.2 um2 and each bank strip 1.1 to 4.3 um2 of its
       21.9 um2.
     - high
     - Row density per band is planned on the rows that the placer may
       fill, the hold room is sized from C0's use, and the placer's
       density is set from the fill with spares and the placement repair's
       growth. The base is placed and globally routed once with spares
       before the plan is fixed, and the band check reads the same rows.
     - C1 (0.84) missed setup at placement by 33.3 ps in engine 0's
       carry-save adder; C2 kept 0.78 and placed at +12.0 ps with no
       overflow, bands 82.3%, 78.9% and 77.2% at the final stage; the hold
       room was kept, since its code is shared with released levels
   * - Q3
     - The metal stage takes region cells for spares. In
       ``flow/metal_eco.tcl`` the nearest ``INVx2`` may be a region's
       enable inverter, which stands 4.5 to 9.0 um from its region's
       nearest spare gate on C0's macro places, and a ``gate`` line then
       leaves the region gate's and spare gates' enables undriven. On
       ``hclk`` the ``flop`` pattern ``spare_r*`` also matches
       ``spare_r00_region_copy`` and ``spare_r01_region_copy``, whose
       "gate" is then the register itself, so the stage moves its data
       input and stops on the missing ``ENA``. ``flop`` never moves the
       region gate's enable to the region's tie-high, so a taken
       flip-flop gets no clock in function. ``scripts/spare_reference.py``
       keeps every region gate's enable on its region's net, where a
       change's layout has the tie-high.
     - medium
     - ``nearest_spare`` leaves out the region cells, ``flop`` opens the
       region of the spare that it takes (from the region table), and the
       reference reads each region gate's enable from the layout's
       netlist.
     - fixed in the metal stage (region cells passed by; ``flop`` opens the
       region found through the clock buffers above the spare gate) and in
       the reference; no trial patch was run, which the level's record
       lists
   * - Q4
     - The reopening cost is measured short. ``scripts/region_power.tcl``
       prices the region gate closed only, while the switching of the
       region clock net, which it drives, is booked on it. Where no buffer
       stands under the gate, as is likely for six loads, the script leaves
       out six ``ICGx1`` clock pins (2.27 fF each in the TT Liberty) and 70
       to 90 um of wire, about 20 uW at TT, and reports only the spare
       gates' own rise (about 0.5 uW each by R15's itemization).
       ``scripts/spare_power.py`` counts the region registers and gates as
       spare flip-flops and clock gates. The
       specification's 2.2 uW per pin is R15's per-pin share of the clock
       net, not a Liberty figure.
     - medium
     - The region gate is priced in both states. The spares' itemization
       keeps the region cells apart. The wording is corrected. The
       estimate of about 0.02 mW stands.
     - fixed (gate priced in both states, region cells apart); R16's power
       record by region
   * - Q5
     - The power plan misses the frozen target on its own figures. The
       targets allow 0.496 mW at full load and 0.379 mW at frozen full
       load over ``pjc3_lp`` (R15), and the plan's total is up to 0.4 mW,
       where ``pjc3_spare`` rose 0.717 and 0.740 mW. The level's settings
       keep ``pjc3_lp``'s buffer ahead of the ``clk`` root (C0 has it),
       which served only the drop-in arrival and moved full load by
       0.11 mW between L3 and L4. They also hold spares, regions and the
       reserve at 0, as for C0.
     - medium
     - The root buffer goes, spares, regions and the 45 ps reserve are
       set, the estimate is stated against both loads, and C0's loads are
       measured beside ``pjc3_lp``'s to size the layout's own part before
       the spares go in.
     - settings taken up before C1; C0's loads were not measured; C2 and
       R16: full load 100.8%, frozen full load 101.2% of ``pjc3_lp``'s,
       which stays pending
   * - Q6
     - The reset port's half-period budget in capture now ends at the
       data inputs of the 12 ``clk`` region registers, and no record
       lists them. In R15's sign-off the local reset registers, all within
       about 55 um of the reset selection, had 42.4 to 112.6 ps at SS, and
       the spare gates' enables 2.4 to 17.7 ps (207 ps from ``rst_n`` to
       the worst pin, 51 ps of gate setup). In C0 the reset selection
       stands at the south edge, and the registers of ``k08`` and ``k11``
       would stand 115 and 130 um from it. With a flip-flop's later clock
       and smaller setup, about 40 to 60 ps is expected. That stays above
       the 20 ps reserve even after the 16 ps by which a rerouted reset
       branch moved its farthest pin in M3, but nothing measures it.
     - medium
     - The level's enable report and record list the capture slack of the
       14 region registers' data inputs against the 20 ps reserve.
     - C2's enable report lists them against setup (12.3 to 66.1 ps on
       ``clk``, 1,063 ps on ``hclk``), below the expected 40 to 60 ps at
       four regions; the 20 ps reserve holds at every enable (348 ps and
       more); sign-off's capture timing passed
   * - Q7
     - The final stage exempts every ``spare_*`` end and every scan input
       that a spare feeds, as B1 needed. With regions every spare
       flip-flop is clocked, so a region wired wrongly (an enable tied off,
       as in B1) passes the flow and fails only in sign-off.
     - low
     - In a level with regions only the spare flip-flops' tied data
       inputs are exempt.
     - fixed for region cells; C2's final stage passed; no run with a
       region enable tied low was made
   * - Q8
     - Regions are grouped by the spare gate's place, not by tile as the
       specification says. On C0's macros the cluster of tile (3, 5) moves
       west of engine 0's coefficient regfile to x = 36.9 um, so ``k08``
       gets 7 spare gates and ``k09`` 5. The east move of
       ``spare_free_point`` puts a cluster's middle on the clearance line,
       so the clusters of tiles (0, 5), (4, 5) and (8, 5) start 1 um inside
       a state regfile and are legalized into its hold room.
     - low
     - The grouping takes the tile (six gates in every ``clk`` region in
       C2). The east move is shared with ``pjc3_spare`` and was kept.
     - C2's region table
   * - Q9
     - After the tree only cells named ``spare_*_gate_*`` and
       ``spare_*_flop_*`` go back to their planned masters. The region
       gates and registers are free during the tree build too, and a
       region gate, which now drives six gates over a region, is the
       likeliest to be resized.
     - low
     - Not taken: region cells are functional, and the spare table
       records what the tree builder left.
     - C2's spare table and R16's check against it
   * - Q10
     - Reopening a region changes more than a wire beside the gate. The
       metal stage reroutes every net that loses a pin whole: the region's
       enable net across its spare gates (about 40 x 26 um), the taken
       cluster's tie-low net (29 pins) and the new tie net, on any of the
       router's layers M1 to M7.
     - low
     - The specification names these nets, and the change's record lists
       them by layer as the change's own.
     - the specification; no change was made on this base
   * - Q11
     - Figures and wording: C0's band report at placement gives a fullest
       grid cell of 100% in most layers of every band (none over 100%),
       not 96%. The north band is the least full only when the hold room
       counts as filled. The ``hclk`` region cells follow their cluster's
       cells rather than standing at the middle of its gates.
     - low
     - Corrected in the specification.
     - the specification

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - Case
     - Outcome
     - Findings
   * - a
     - The strip band is the densest at C0's final stage (80.8%, about
       83.6% with spares), but outside the hold room all three bands reach
       80.6% to 81.1% in C0 and 82.4% to 83.6% with spares, above the
       placer's 0.78. The hold room has space to spare. The reserve held
       back nothing in ``pjc3_spare``.
     - Q2, Q11
   * - b
     - In function, shift and capture the region register, the region gate
       and the spare gate give every spare flip-flop a clock and the enable
       that the plan states, on ``clk`` and on ``hclk``. A change must move
       three pins: the spare gate's enable, the region gate's enable to the
       tie-high, and the spare's data input. The metal stage moves two of
       them and may take region cells for spares. The spare table's unused
       count and the reference keep region cells apart.
     - Q3
   * - c
     - The region gate's enable moves to the tie-high and the taken gate's
       enable to the change's, and no clock net is rerouted, but the
       region's whole enable net and the taken cluster's tie net are
       rerouted. Reopening costs about 0.02 mW at TT, which the region
       power script would report short.
     - Q4, Q10
   * - d
     - Every spare flip-flop has a clock in every mode, and the reference
       matches the layout in names, pins, nets, inverter and the reset of
       each clock. The region registers are matched by name. No chain ends
       on a region register, and none is a synchronizer's first stage,
       since each takes its own domain's synchronized reset in function
       and the port through the bypass in test, which the crossing rules
       cover. The layout's netlist itself cannot be read.
     - Q1, Q7
   * - e
     - C0 placed 1,215 hold buffers and closed hold at +9.2 ps at FF
       (``pjc3_spare`` 1,229 and +8.5 ps in R15), 410 of them within
       12 um of an SRAM's pin edge. The hold room is far from full.
     - Q2
   * - f
     - The enables are off the reset port's budget and keep several
       hundred picoseconds in capture. The budget ends at the region
       registers, with about 40 to 60 ps expected and none recorded.
       Reopening one region costs about 0.02 mW.
     - Q4, Q6
   * - g
     - Region grouping and the east move of a cluster, the restore after
       the tree, the final stage's exemption and the power plan and
       settings.
     - Q5, Q7, Q8, Q9

Release 1.7: the compact base's metal revision ``pjc3_compact_predoff``
-----------------------------------------------------------------------

The plan's review of the release gave three findings (N1 to N3), which the
plan took up before the work began. The plan as taken up (the
specification's and the interface's sections on the revision) and the
metal stage's code were then read by a reviewer who had no part in them:
the PRED_OFF patch of spare cells, the metal stage with its kept-wiring
mode, the router and database steps, the wiring comparison, the
equivalence reference with its opened regions, the enable slack and power
scripts, the level's sign-off configuration and the base's region cells.
This came before the metal stage first ran on the compact base. The
reviewer read R16's build of the base (final DEF and netlist, parasitics,
region table, chain table, power reports and activity), the revision's
reference synthesis, release 1.5's change as built in R16, and a test run
of the kept-wiring mode on release 1.5's base; timed the moved enables by
the placement estimate on R16's database with the pins reconnected in
memory; ran the kept-wiring cut on R16's DEF for the touched nets; and
ran the layout tool's wiring check on the test run's result. The metal
stage did not run on the base, so the slack and power figures below for
the revision are estimates.

The plan's own findings and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Fix in the plan
     - Covered by
   * - N1
     - The core's PRED_OFF register takes a spare beside the
       configuration transfer (``spare_g18_flop_0``, 7.7 um from
       ``cfg_freeze``), so only its output crosses the die; the free M3
       tracks along that column were counted on R16's base in every band
       before the 7-mask target was taken.
     - ``make pjc3_compact_predoff-track-room`` on R16's base (24.1 to
       27.5% of M3 used in the column, the span crossed in two pieces);
       D3 and R17: the crossing net on M3 and M4, seven masks, sign-off's
       frozen comparison passed
   * - N2
     - Touched nets keep their base wiring and are cut back only from the
       pins that they lose; only new pieces are routed, on M2 to M4; the
       frozen comparison holds M5 to M9 and V4 to V8.
     - D3 and R17: sign-off's frozen check and goals passed (66 nets);
       42 touched nets kept their wiring, M5 and above unchanged, one held
       dead end
   * - N3
     - Each opened region gate takes an enable of the change, not its
       tie-high; the moved enables join the 20 ps capture check.
     - D3 and R17: every enable 20 ps and more (moved ones 77.5 to
       440.3 ps); idle +0.0006 mW against the base's, regions 0.0006 and
       0.0002 mW on their enables against 0.0355 and 0.0069 mW tied open

Cases worked by the reviewer:

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - Case
     - Outcome
     - Findings
   * - a
     - A CTRL write with PRED_OFF alone: ``request_data[24]`` takes
       ``hwdata[2]``, the core copies it, and at the frame boundary that
       applies it the load enable opens ``spare_g18_gate_0`` (and, as
       planned, ``spare_k02_region_gate``), the register loads 1 and the
       twelve ``AND2x2`` give zero after the next edge, as the
       specification's pin timing asks; CTRL loads on the acknowledge.
       Right in logic; the ``k02`` enable is late.
     - V1
   * - b
     - A core reset alone with PRED_OFF set: the load enable is high in
       ``u_cdc``'s local reset, the register's data is 0, so it clears;
       the region's other five spare flip-flops clear while their region
       register and the load enable overlap, not traced to the cycle.
     - V6
   * - c
     - A fabric reset alone with PRED_OFF set: CTRL's load enable is high
       in ``u_regs``'s local reset, bit 2 clears, nothing is sent, and the
       core keeps its PRED_OFF with the pin at zero, as the interface's
       case table says. Right.
     - none
   * - d
     - Scan with ``k02`` and ``r00`` opened: ``scan_en`` opens both levels
       of gate, the chains keep the taken flip-flops on their chain nets;
       in capture the taken flip-flops load on their load terms and the
       others need the load term and their region register. The
       reference models exactly that, and its two named pins sit on the
       right nets of the reference synthesis; none of this had run.
     - V2
   * - e
     - Touched nets with base wiring on M5 and above (``_021606_``,
       ``net181``, ``_003462_`` on M5, the load enable ``_043336_`` on M6,
       ``spare_k02_region_enable`` on M7, 10 of the 12 sum nets on M5):
       every cut stops at the V4 stack, as planned, and leaves a dead end
       on 10 sum nets and on the region enable net, whose unloaded 11.4 um
       M7 branch stays over ``spare_g18``.
     - V3
   * - f
     - Idle with both regions opened on their enables: the load enables
       are 0 through R16's idle and full-load activity, so the estimate
       is under 0.005 mW against the 0.019 mW that 1% of idle allows; the
       tie-highs would cost 0.042 mW.
     - V5

Findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - The ``k02`` region gate on the core's load enable ``_043336_``
       misses the 20 ps capture reserve. The net is driven by an
       ``AO21x1`` and keeps 83.2 ps at ``clockgate$_23`` on the base
       (R16, SS, measured); the region gate stands about 40 um away and
       its clock arrives at 139 ps where the launching registers' arrive
       at 261 ps. By the placement estimate the region gate's enable
       falls from 384.4 to -19.8 ps (about +1 ps once the estimate's
       pessimism is taken off), ``spare_g18_gate_0``'s to 31.9 ps, and
       the base's own gate ``clockgate$_23`` from 62.3 to 17.1 ps.
     - high
     - The ``k02`` region gate takes an early superset of the load
       enable, the core's local reset or a request in service, from a
       spare ``NAND2x1`` of two registers' inverted outputs; only the
       used spare gate stays on the load enable. The reference holds the
       same gate on the same registers.
     - D2 to D3 and R17: ``spare_k02_region_gate`` 343.6 ps,
       ``spare_g18_gate_0`` 77.5 ps; equivalence passed
   * - V2
     - The region move, ``free_region``, the reference's ``--opened`` and
       the enable check on a moved enable had never run (release 1.5's
       base has no regions), and none was seen to fail.
     - medium
     - Run on the compact base; the reference seen to fail on a pin that
       is not in the reference synthesis and on a region named as opened
       whose gate is still on its region's enable.
     - D3 and R17 (regions opened, equivalence passed); the reference's
       two failures and the stage's probes (a second enable in an opened
       region stops it, ``free_region``) in the run record
   * - V3
     - The stage's rule check passes a result with dead ends: the test
       run's result had 0 rule violations and 8 dead ends by the layout
       tool's wiring check, which sign-off can fail.
     - medium
     - The wiring comparison lists every dead end on the change's nets
       and fails on any that does not hang from the held layers; the held
       ones stand in the record.
     - D2 (stopped on a remainder past a tap), D3 and R17 (trimmed; one
       held dead end); a stub added to a new net seen to fail
   * - V4
     - The compact base's section on region gates still said that a
       change opens a region by its tie-high and that the metal stage
       does not yet do so.
     - low
     - Reworded as the base's plan, with a pointer to the revision.
     - the review's commit (731ac4b)
   * - V5
     - No window of the power workload applies a configuration or serves
       a request, so the power check sees the opened regions closed.
     - low
     - Stated in the specification and the power record; the region's
       open cost is given by the tie-high figure.
     - the specification's power section and the run record
   * - V6
     - The plan did not show that the opened regions' other spare
       flip-flops still clear in a short reset.
     - low
     - Traced: each region register and its domain's local reset register
       take the same reset selection (``net1451`` on ``clk``,
       ``_009766_`` on ``hclk``) at the same edge, so the region gate and
       their gates are open together in every cycle of a reset.
     - the specification's section; the reset simulations of RTL and
       netlist on D3 and R17
