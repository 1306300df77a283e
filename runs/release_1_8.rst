Release 1.8: the tone loops' fraction bits, every level laid out again
======================================================================

Release 1.8 changes the arithmetic of every tone's LMS and gain loops and
lays out every level again from the changed sources. The loops updated
a' = sat18(a + ((e s1) >>> (20 + KA))) and the same for g. Once a tone has
cancelled the jitter, |e s1| and |e s| are far below 2^(20 + K), so every
update term is the floor of a small product, 0 or -1 whatever its sign: the
loop gains stop acting, and the half-LSB bias of each frame drives a and g
down until the cancellation is lost. The loops now carry five fraction bits
below a and g in the coefficient regfile's ten unused bits, truncate the
loop products by arithmetic shift 1/32 LSB below the coefficients, and use
and read a and g as 18-bit values (the specification's resonator engines).
The model, its generated cases, the freeze, power and PRED_OFF patches, the
power revision's checker and mutants, the freeze ECO's register list and
goals, and the metal revisions' patch and goals follow.

No port, register, latency or limit changes. ``pjc`` and ``pjc3`` keep
their first releases' pins, and every later level keeps ``pjc3``'s or its
own as before, so each macro stays a drop-in for its release 1.7 view.

Closed-loop runs of the model
-----------------------------

``python3 model/test_loop.py`` (commit 81b45a2, and unchanged since) drives
one tone against a CDR that applies the returned prediction against
150/1024 UI of periodic jitter, from a 200 LSB below 2 cos w, for
1,500,000 edges, and prints the residual phase error in windows of 150,000
edges (no canceller: 106 rms):

.. list-table::
   :header-rows: 1

   * - Run
     - Residual by window (rms)
     - a at the end, from 2 cos w
   * - 0.05 cycles per frame, KA 4, KG 8, five fraction bits
     - 26.5, 10.8, 10.7, 10.7, 10.7, 10.7, 10.6, 10.7, 10.5, 10.5
     - -10 LSB
   * - 0.1 cycles per frame, KA 2, KG 6, five fraction bits
     - 23.0, 19.4 in every later window
     - -11 LSB
   * - 0.05 cycles per frame, KA 4, KG 8, no fraction bits (the arithmetic
       before this release)
     - 104.0, 72.0, 71.5, 71.3, 71.2, 71.0, 70.9, 70.7, 70.5, 70.2
     - -3,717 LSB

The checks bound the residual after the first window (15 and 25 rms) and
a's distance (32 LSB); the last run is the check seen to fail: with the
fraction bits taken away every one of its ten bounds fails. A first check
holds the edge-by-edge stepping equal to ``simulate()`` on an open-loop run
of 2,000 edges with six tones.

The RTL is held to the model by the generated cases. Release 1.7's RTL
(ed2f0b1) with this release's cases fails 9 of the bench's 12 runs (workload,
partial, core_reset, fabric_reset, gaps, saturation, tones, latency,
run_edge; first mismatch ``cdr_pred_phase`` by one LSB, from line 45 to
371), and every level's bench passes on its own RTL.

Development
-----------

R19 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of dac754c
(the mended sources), eight lines side by side. What it showed, and what
was changed for it:

- The machine's 47 GB ran out at ``pjc``'s clock tree with eight lines and
  their sign-off runs; the release now runs four lines at a time.
- The pin placer put 397 of ``pjc3``'s pins elsewhere for the new netlist,
  so ``pjc3_lp`` and ``pjc3_spare``, which hold release 1.2's pin table,
  failed sign-off's frozen comparison with it. ``pjc`` and ``pjc3`` now
  take their pins from tables of their first releases' layouts
  (``flow/pins_pjc.txt`` from ``pjc``'s placement built at ed2f0b1, which
  for ``pjc3`` gives ``flow/pins_pjc3.txt`` line for line).
- With those pins ``pjc3``'s tree left the engines' loop products 36 ps
  short at the tree's repair (``error_a`` launched 38 ps later than
  ``a_sum`` captured, behind a deeper clock-gate branch), and the flow
  stopped there. ``pjc3`` now places with SLVT and recovers threshold
  voltages after the routed repair, as ``pjc3_56g`` does with the same
  netlist; a development build reached +6.9 ps at SS with 6.84% SLVT.
- The PRED_OFF metal patch named the nets it taps by generated gate names
  of the old synthesis and stopped on the first. ``scripts/match_nets.py``
  found each named pin's net in both new bases' routed netlists by its
  truth table over the same registers and ports; all eleven matched.
  Release 1.7's patch is kept in ``eco/retired/predoff_metal.tcl`` and runs
  at ed2f0b1.
- On the compact base the nearest free ``AND2x2`` for a CDR bit,
  ``spare_cdr_out01_AND2x2_4``, had no access point on input A under the
  base's wiring (DRT-0073); the patch skips it. Then the hold buffer behind
  ``request_data[24]``, left with no load, kept a lone via pad below M2's
  minimum area; the metal stage now routes a touched net left with one pin
  whole, so it keeps no wire.
- The compact revision's nearest spares are now ``spare_g30_flop_0``
  (region ``k06``) and ``spare_r00_flop_3`` (``r00``), and the reference
  names ``r00``'s opened enable in the new netlist. The revisions change
  64 and 68 nets, which their goals now count.
- The spare tables were written again from the bases (``make
  pjc3_spare-table``, ``make pjc3_compact-table``).
- The freeze ECO's repair moved 25 of ``pjc``'s cells by a site or two to
  legalize its buffers; the start cells are now locked in the repair too.
  Its frozen list and goals come from the new patch (1,198 cells, 783
  removed gates).

R19 signed off ``pjc3`` (PASS, 28 passed, with the moved pins),
``pjc3_56g`` (OPEN, the frozen tool row) and, on its own build with the
new metal patch, ``pjc3_predoff`` (PASS, 29 passed). A development build
of ``pjc`` with its held pins passed every sign-off check that finished
(22, the mutants among them) before the machine's memory ran out under
four sign-off runs at once and ended it.

R20: the release run
--------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 1f68edd
with an empty build folder and HOME, alone on the machine, eight layout
threads a line and four lines at a time. The run started at 04:37 and
ended at 06:41 UTC (124 minutes). Every line finished; one step failed,
``make pjc3_lp-dropin`` (below). Its ``--record`` runs wrote every row of
``runs/signoff.csv``. The final DEFs of ``pjc3_56g``, ``pjc3_lp``,
``pjc3_spare``, ``pjc3_predoff``, ``pjc3_compact`` and
``pjc3_compact_predoff`` equal R19's byte for byte (``cmp``; R19's two
metal revisions were made in its build with the same scripts).

Sign-off verdicts::

    SIGNOFF PASS pjc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_56g (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc-freeze: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pjc3_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_predoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pjc3_compact_predoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``pjc3_56g``'s frozen tool row stops as before (``Module `pjc3_56g' not
found``); ``make pjc3_56g-dropin`` stands in and passed.

The failed step: ``make pjc3_lp-dropin`` finds the revision's mean ``clk``
register arrival at FF 145.5 ps against ``pjc3``'s 134.3 ps, 11.2 ps later
against at most 10 ps; the other three arrival figures pass (port
registers +9.2 ps at SS and FF, all registers +9.1 ps at SS), and so do the
floorplan, pin and LEF comparisons. ``pjc3``'s tree laid out from the
current sources reaches the port registers at 232.1 ps at SS and 133.9 ps
at FF, against release 1.7's 244.5 and 141.5 ps, while the revision keeps
its root buffer ahead of the tree. It stays open; no layout was tried for
it in this release.

The power targets that were pending for ``pjc3_spare`` (full load and
frozen full load at most 1% above ``pjc3_lp``'s) and ``pjc3_compact``
(frozen full load) are met in R20: 100.6%, 100.4% and 99.3%. Their rows
left ``signoff/pending`` after R20, and ``make pjc3_spare-power-targets``
and ``make pjc3_compact-power-targets``, run again on R20's build with
nothing pending, passed.

``signoff run signoff/pjc3_compact_predoff.toml --release`` on R20's
build, alone after it (its own output folder), gave ``SIGNOFF PASS
pjc3_compact_predoff: 30 passed``, record 16 of 16 (9 minutes).

CI (``.ci/run`` in a fresh clone, with an empty HOME and no other
environment than the PATH) passed on 1f68edd, R20's commit, in 28 minutes,
and on 6a2b518, after the records and documents, in 27 minutes.

SHA-256 of R20's final DEFs (first 16 hex digits)::

    pjc                    930ac9875c33be1b
    freeze ECO             c1f29e64224a45ce
    pjc3                   95c00bdf3d30789e
    pjc3_56g               95ca38e66cdcfea2
    pjc3_lp                c8fa177ff26dbeae
    pjc3_spare             7799a797082a4ce3
    pjc3_predoff           966b4f017638ebde
    pjc3_compact           4032bf0a7a712ba0
    pjc3_compact_predoff   c5aad2557645c36b

Results by level (``scripts/results_rows.py`` on R20's build; setup at SS,
hold at SS and FF, full load the own check's standard cells at TT)::

    level                | verdict | setup_ss_ps | hold_ps      | die_um2 | cells | full_mw | idle | partial                     | ir_vdd | ir_vss | power_mw
    pjc                  | PASS 28 | +16.3       | +27.7, +9.1  | 17053.4 | 59905 | 62.62   | 3.3% | 51.0% (1 of 4), 68.5% (2)   | 1.41%  | 1.41%  | 53.033
    pjc-freeze           | PASS 29 | +14.0       | +30.6, +9.7  | 17053.4 | 60455 | 62.90   | 3.3% | 51.0% (1 of 4), 68.4% (2)   | 1.41%  | 1.41%  | 53.078
    pjc3                 | PASS 28 | +12.0       | +27.8, +9.0  | 14559.0 | 51028 | 51.13   | 3.6% | 63.1%                       | 1.18%  | 1.30%  | 45.628
    pjc3_56g             | OPEN 28 | +1.8        | +27.4, +9.9  | 14559.0 | 51875 | 54.79   | 3.5% | 62.7%                       | 1.22%  | 1.35%  | 47.241
    pjc3_lp              | OPEN 28 | +5.6        | +22.1, +8.7  | 14559.0 | 51211 | 52.23   | 3.6% | 62.2%                       | 1.18%  | 1.30%  | 45.824
    pjc3_spare           | PASS 29 | +10.4       | +28.3, +8.8  | 14559.0 | 53316 | 52.53   | 4.6% | 62.7%                       | 1.18%  | 1.30%  | 46.325
    pjc3_predoff         | PASS 29 | +9.6        | +29.5, +8.8  | 14559.0 | 53316 | 52.53   | 4.6% | 62.7%                       | 1.18%  | 1.30%  | 46.328
    pjc3_compact         | PASS 28 | +9.6        | +21.8, +9.3  | 12947.6 | 53003 | 51.90   | 3.9% | 62.6%                       | 1.33%  | 1.34%  | 45.893
    pjc3_compact_predoff | PASS 29 | +9.1        | +20.5, +9.3  | 12947.6 | 53003 | 51.91   | 3.9% | 62.6%                       | 1.33%  | 1.34%  | 45.900

SLVT share of the standard cells: ``pjc`` 11.49%, the freeze ECO 11.41%,
``pjc3`` 6.84%, ``pjc3_56g`` 9.97%, ``pjc3_lp`` 1.51%, ``pjc3_spare`` and
``pjc3_predoff`` 1.60%, ``pjc3_compact`` and its revision 0.60%.

Scan chains (lengths, chain numbers in brackets; parity odd where the
length is odd, every stage inverting):

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` chains
     - ``hclk`` chain
   * - ``pjc``
     - 582 (0, 1, 3, 5, 7, 9, 11, 13), 583 (2, 4, 6, 8, 10, 12, 14)
     - 153
   * - freeze ECO
     - 582 (0, 1, 11, 13), 583 (2, 5, 7, 10, 14), 584 (4, 8, 9, 12),
       593 (6)
     - 154
   * - ``pjc3``, ``pjc3_56g``
     - 492 (even chains 0 to 12), 493 (odd chains 1 to 13, and 14)
     - 142
   * - ``pjc3_lp``
     - 501 (0, 3, 7, 11), 502 (the other ten)
     - 142
   * - ``pjc3_spare``, ``pjc3_predoff``
     - 506 (even chains 0 to 12), 507 (odd chains 1 to 13, and 14)
     - 150
   * - ``pjc3_compact``, ``pjc3_compact_predoff``
     - 507 (0, 1, 3, 4, 6, 7, 9, 10, 12, 13), 508 (2, 5, 8, 11, 14)
     - 152

Own checks on R20 (its log): the benches with internal-signal checks
passed and caught their mutants (2 of 2 on the freeze copy, ``pjc3`` and
the grade, 10 of 10 on the power revision and the two bases, 11 of 11 on
the two revisions); four-state reset on RTL and netlist and scan shift
passed; the bases' spare tables, reserve trials and enables passed (every
bank keeps setup with a spare gate, the least 105.6 ps on ``pjc3_spare``'s
ADC bank and 70.6 ps on ``pjc3_compact``'s configuration bank); the drop-in checks of
``pjc3_56g``, ``pjc3_spare`` and the two revisions passed; the
revisions' wiring comparisons passed, ``pjc3_compact_predoff`` changing 7
masks (M1, V1, M2, V2, M3, V3, M4) with two held dead ends, both stubs
that reach M5 (``spare_k06_region_enable`` 13.7 um, ``_025629_`` 11.7 um);
its power beside the base's is +0.01% to +0.02% at every load; its opened
regions cost 0.0006 mW (``k06``) and 0.0002 mW (``r00``) on their new
enables against 0.0349 and 0.0069 mW tied open; its moved enables keep
84.9 ps (``spare_g30_gate_0``), 301.9 ps (``spare_k06_region_gate``) and
424.4 ps (``spare_r00_gate_3``) at SS in capture.

Sign-off's mutant survivors in R20: ``pjc`` and the freeze copy 96 and 103;
``pjc3`` and ``pjc3_56g`` 96 and 104; ``pjc3_lp``, ``pjc3_spare`` and
``pjc3_compact`` 31, 97 and 107; the two revisions 97 and 107. Mutant 31
is new: bit 19 of the widened a (24 bits) stuck at 0 in the lower
saturation comparison. The comparison could change only for a value from
-2^22 to -2^22 + 2^19 - 1, where bit 19 is 0 already, so it is equivalent
by that reasoning; no tool proved it, and no test was written for it.
``pjc3``'s former survivor 30 no longer survives.

Closed
------

- Every tone's loops carry five fraction bits below a and g; the
  closed-loop checks hold the residual at 10.7 and 19.4 rms where the
  former arithmetic lets it return to 70 rms.
- Every level laid out again from the mended sources and signed off as
  released: PASS for ``pjc``, ``pjc-freeze``, ``pjc3``, ``pjc3_spare``,
  ``pjc3_predoff``, ``pjc3_compact`` and ``pjc3_compact_predoff``; OPEN
  for ``pjc3_56g`` and ``pjc3_lp`` on their listed rows.
- ``pjc`` and ``pjc3`` keep their first releases' pins, and every drop-in
  its reference's.
- ``pjc3_spare``'s two power targets and ``pjc3_compact``'s frozen target
  are met.

Open, with reasons
------------------

- ``make pjc3_lp-dropin`` fails on the mean register arrival at FF (above).
- Mutant 31 on the power revision's sources (above).
- The integration notes give each level's arrival, power and chain
  figures from its earlier release run; R20's are in this record.
- The release bars (``signoff run --release``) of the levels other than
  ``pjc3_compact_predoff`` were not run on R20's build.
- Still open from earlier releases: ``pjc3_lp``'s full-load target (102.1%
  of ``pjc3``'s in R20) and power goal (45.824 mW against 45.278 mW);
  ``pjc3_56g``'s frozen tool row; the compact revision's opened regions
  measured closed, its ``k06`` region gate on an early superset of its load
  enable and ``r00``'s enable named by a generated gate name; SRAM figures
  as estimates; equivalence only with ``scan_en`` at 0; deck DRC on sample
  windows.

Building
--------

``python3 model/test_loop.py`` runs the closed-loop checks (also in ``make
ci``, in the freeze copy's derivation and first in ``make signoff``).
``eco/retired/predoff_metal.tcl`` is release 1.7's metal patch, which runs
at ed2f0b1; ``scripts/match_nets.py`` maps a patch's pins onto new
netlists by truth table.
