Release 1.9: dithered truncation of the tone loops' updates
============================================================

Release 1.8's loops carried five fraction bits below a and g, but still
floored every update term, so each term kept a mean bias of half its last
bit, downwards, whatever the sign of the product. The tone output depends
only on g times the resonator's amplitude, and nothing in the loops pulls g
back along that line, so the bias moved g without bound and a ran away once
its own products became small against the bias. Release 1.9 adds each
engine's 16-bit dither word just below the fraction bits before the loop
products are truncated by the arithmetic shift, so that the truncation is
unbiased on average at every product size (the specification's resonator
engines). The word comes from a maximal-length register that steps after
every enabled slot with a non-zero error and takes its seed at the core
reset and once the engine has drained with no tone enabled. It enters the
loop products as a thirteenth carry-save row at the same depth.

No port, register, latency or limit changes. The sources were laid out in
the development run R21 and then in the release run R22 (below), from which
the delivered layouts, views and records of release 1.9 come.

Arithmetic chosen
-----------------

A cycle model of one tone, run with the model's own ``closed_loop()`` for
the first case of ``model/test_loop.py`` from g = -12000 (0.05 cycles per
frame, KA 4, KG 8, a 200 LSB below 2 cos w, 6,000,000 edges), compared
these updates before the RTL was changed:

.. list-table::
   :header-rows: 1

   * - Update term
     - a from 2 cos w at the end
     - g at the end
     - Residual, last window
   * - floor at five fraction bits (release 1.8)
     - -1418 LSB
     - -14022
     - 28.5 rms
   * - floor with the dropped bits jammed into the last bit, five bits
     - -196 LSB
     - -11996
     - 12.1 rms
   * - floor plus half a bit on alternate slots, five bits
     - -196 LSB
     - -11996
     - 12.1 rms
   * - rounded to nearest at twelve bits (no room in the regfile)
     - -46 LSB
     - -12000
     - 12.1 rms
   * - 16-bit dither word below five bits (taken)
     - -59 LSB
     - -11992
     - 12.5 rms

The unbiased but coarse terms (jamming, alternating half bit) turn every
small product into a sign, which holds a where the median of the products
is zero rather than their mean, and from g = -262 for 30,000,000 edges they
lost the cancellation altogether (residual 102 rms, g at 1). The dither word
keeps the expected term equal to the exact product: from g = -262 for
30,000,000 edges a ends on 2 cos w, g at -260 and the residual at 9.6 rms;
at 0.1 cycles per frame (KA 2, KG 6) a ends 1 LSB away and g moves from
-655 to -643. An 8-bit word let g move by 124 in the same run. Jamming
would also have needed an incrementer after the coefficient adder, whose
stage had 7.7 ps of slack in R20.

Checks
------

``model/test_loop.py`` now bounds the residual, a's distance from 2 cos w
and, for the large-gain case, g in every window. On commit 7fa54a7 the
large-gain case gives a residual of 12.0 to 12.5 rms and a from -182 to -56
LSB with g within 9 of its start; without the dither word (release 1.8's
arithmetic) the same run misses all three bounds (28.5 rms, a at -1418,
g at -14022), and without the dither and the fraction bits (release 1.7's)
the first case misses every window. The regenerated cases hold the RTL bit
for bit: every level's bench passed its 16 items, and ``pjc``'s,
``pjc-freeze``'s, ``pjc3``'s and ``pjc3_lp``'s mutants and coverage passed
with their earlier survivors only, on commit 7fa54a7's RTL with one tree for
every product. The split into two multiplier functions (704cb1e) changes no
function, and its benches and mutants run in CI.

Three of the project's own case checks relied on the floor bias and now
run with faster loops: the freeze case at KA 6 (it needs every tone to move
in its first 1000 lines), the FREEZE edge case at KA 6 and KG 7 (its
alternatives must differ), and the freeze bench's release check releases
with KA and KG at 0, since an unbiased slow loop can wander back to the
value it was frozen at within the 512-cycle window.

Outlines
--------

The dither logic grows the netlists after RTL freeze: ``pjc`` derives 340
rows of 3,440 sites at 63% (50,034 logic cells, 59,009 from synthesis in
all) and ``pjc3`` 310 of 3,140. Both now hold their frozen outlines, at
65.2% and 63.9% utilization at the floorplan; CI bounds ``pjc``'s at 66%.
A first form that gave every product a thirteenth row derived 338 rows; the
loop products alone take it now.

The power revision
------------------

A breakdown of R20's ``pjc3_lp`` against R14's (a rebuild of commit
6f84ec1 matched R14 exactly) put the 2.6 mW rise at full load in the clock
tree (+0.87 mW: the tree held the tool's 37.5 ps slew aim with 397 buffers,
against 294 when it eased to 45 ps in R14), the clock gates (+0.40 mW, 162
sized at x5 or larger against 53), the fraction pipelines and wider adders
(about 0.8 to 1.0 mW, not recoverable), and less threshold-voltage recovery
(8,083 cells to RVT against 12,166). Two layouts of the dithered netlist,
both from the same synthesis, tried the tree settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Setup at SS
     - Full load, of ``pjc3``'s 52.951 mW
     - Mean clk register arrival from ``pjc3``'s, SS and FF
   * - R21a (taken)
     - tree at a 45 ps slew aim, no root stage
     - +5.7 ps
     - 51.803 mW, 97.8%
     - -5.3 and +3.4 ps
   * - R21b
     - as R21a, with SLVT at placement and recovery
     - +5.3 ps
     - 51.981 mW, 98.2%
     - -10.4 (over 10) and -3.2 ps

With R21a the frozen full load is 72.1% of ``pjc3``'s full load, idle 3.8%
and one engine of three 62.2% of its own. The full load stays above release
1.4's 97.1% and the 90% target; sign-off's ``power_mw`` on the release
layout is R22's (below). Both stay open.

Development run R21
-------------------

Every level of the dithered sources, in this checkout's build folder, eight
threads. The metal patch's eleven base pins were found again by
``scripts/match_nets.py`` (every one matched), the freeze ECO's lists and
goals were rewritten from its patch, the spare tables regenerated and the
compact revision's ``r00`` enable renamed.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at SS, FF
     - Cells, SLVT
   * - ``pjc``
     - +16.5 ps
     - +16.9, +8.1 ps
     - 62,884, 10.7%
   * - ``pjc-freeze``
     - +9.8 ps
     - +28.7, +10.3 ps
     - 63,470, 10.6%
   * - ``pjc3``
     - +6.7 ps
     - +25.3, +9.0 ps
     - 51,580, 7.4%
   * - ``pjc3_56g``
     - +1.4 ps
     - +26.5, +8.0 ps
     - 52,816, 11.8%
   * - ``pjc3_lp``
     - +5.7 ps
     - +28.2, +9.7 ps
     - 51,570, 2.0%
   * - ``pjc3_spare``
     - +5.8 ps
     - +28.8, +9.8 ps
     - 53,325, 1.3%
   * - ``pjc3_compact``
     - +6.0 ps
     - +29.5, +9.1 ps
     - 53,282, 1.9%
   * - ``pjc3_predoff``
     - -10.8 ps (TNS -48.5 ps)
     - +28.8, +9.8 ps
     - the base's

``pjc3_predoff`` misses setup at ``u_summer.phase_index[30]`` to ``[34]``
after the metal change. ``pjc3_compact_predoff``'s metal stage first found
no access point on ``spare_g18_NOR2x1``'s output, which the patch now skips
on the compact base, and then left 4 rule violations in its metal check.
Both were worked on R22's bases (below).

Release run attempt
-------------------

``make signoff SIGNOFF_ARGS=--record`` was started on commit f0f4f46 in a
fresh clone with an empty build folder, under ``env -i`` with PATH and an
empty HOME alone. Every line failed at its first synthesis stamp, because
the stripped environment left out the variable that locates the kit's
views (``sha256sum: /platforms/asap7/lib/...: No such file or
directory``), so the run tells nothing about the design. The release run
R22 (below) was started in the machine's environment with an empty HOME.

CI (``.ci/run`` in a fresh clone of eeebdd8) failed on ``pjc3_compact``'s
floorplan bound: 72.1% at the floorplan against 72%, the dither logic's
growth in the held compact outline. The bound is now 73%; the same check on
that CI build passes (12 of 12). Every other CI step that ran passed.

Release run R22
---------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 1f0146c
with an empty build folder, an empty HOME and the machine's environment
otherwise, alone on the machine but for the development work below (eight
threads a layout, four lines at a time). It took 105 minutes (16:30 to
18:15). Steps that failed for a cause outside the design were mended and
run again in the same build folder on commit 24e921f (the layouts' files
unchanged, since every stage is stamped by content): ``pjc``'s and the
freeze ECO's own checks, whose utilization check still held the 63% target
against the held outline (now 66%, as CI's floorplan check), and
``pjc3_compact``'s, which held 72% (now 73%); ``pjc3_compact_predoff``'s
whole line, whose metal stage had stopped (below). The drop-in and power
steps ran again on commit 183a81e. ``pjc3_predoff``'s metal stage was run
again on 24e921f, whose patch changes only the compact base's lines; its
final DEF, SPEF and GDS came out identical to the first run's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup at SS
     - Hold at SS, FF
     - Cells, SLVT
     - ``power_mw``
   * - ``pjc``
     - PASS, 27 passed
     - +22.4 ps
     - +10.3, +7.5 ps
     - 62,884, 10.7%
     - 53.374 mW
   * - ``pjc-freeze``
     - PASS, 28 passed
     - +17.0 ps
     - +24.3, +9.7 ps
     - 63,470, 10.6%
     - 53.428 mW
   * - ``pjc3``
     - PASS, 27 passed
     - +10.7 ps
     - +25.5, +8.8 ps
     - 51,580, 7.4%
     - 45.964 mW
   * - ``pjc3_56g``
     - OPEN (frozen tool row), 27 passed
     - +2.3 ps at 640 ps
     - +26.9, +5.6 ps
     - 52,816, 11.8%
     - 47.515 mW
   * - ``pjc3_lp``
     - OPEN (power goal), 27 passed
     - +1.8 ps
     - +27.1, +9.2 ps
     - 51,570, 2.0%
     - 45.855 mW (goal 45.278)
   * - ``pjc3_spare``
     - PASS, 28 passed
     - +7.9 ps
     - +28.8, +9.5 ps
     - 53,325, 1.3%
     - 47.163 mW
   * - ``pjc3_predoff``
     - PASS, 28 passed
     - +8.7 ps
     - +28.8, +9.5 ps
     - the base's (63 nets)
     - 47.165 mW
   * - ``pjc3_compact``
     - PASS, 27 passed
     - +4.3 ps
     - +29.0, +8.4 ps
     - 53,282, 1.9%
     - 46.979 mW
   * - ``pjc3_compact_predoff``
     - PASS, 28 passed
     - +3.5 ps
     - +29.0, +8.4 ps
     - the base's (67 nets, 7 masks)
     - 46.985 mW

Sign-off's frozen comparison of ``pjc3_56g`` with ``pjc3`` stopped as in
R20 (``Module `pjc3_56g' not found``) with signoff 1.6d; the tool row
stands. ``pjc-freeze``'s frozen check passed (1,313 cells added, 727
removed), and the metal revisions' (0 cells added, removed, moved or
resized).

The flow's own timer reads the metal revisions' setup lower than sign-off
does: -10.8 ps on ``pjc3_predoff`` and -0.4 ps on
``pjc3_compact_predoff``, both at ``u_summer.phase_index[30..34]``, where
sign-off reads +8.7 and +3.5 ps. On ``pjc3_predoff``'s database the timer
adds a term for inputs that switch together to the full adders of that path
(about 8 ps a stage, ``report_dcalc``), with the same arrivals at their
inputs as on the base's database, where it adds none; with the base's
parasitics on the revision's database it still reads -10.4 ps. What in the
database turns the term on was not found.

Own checks and drop-ins in R22 (after the reruns):

- Passed: ``model/test_loop.py``, every level's own checks but the one
  below, the freeze ECO's checks and records, the internal-signal checks
  of every level, ``pjc3_lp``'s drop-in (mean ``clk`` register arrival
  -5.3 ps at SS and +3.4 ps at FF from ``pjc3``'s), ``pjc3_compact``'s
  arrival record (+4.4 ps at SS, port registers +5.7 ps) and the metal
  revisions' layer and dead-end comparisons.
- ``pjc3_lp``'s power targets: full load 97.8% of ``pjc3``'s (51.803
  against 52.951 mW; pending, target 90%), frozen full load 72.1%, idle
  3.8%, one engine of three 62.2%.
- Failed: ``pjc3_56g``'s drop-in: its mean ``clk`` register arrival at SS
  is 12.4 ps before ``pjc3``'s (224.0 against 236.4 ps, at most 10 ps); its
  port registers are within 8.7 ps.
- Failed: ``pjc3_spare``'s and ``pjc3_predoff``'s drop-ins: their ``clk``
  port registers arrive 32.1 ps after ``pjc3``'s at SS and 18.6 ps at FF.
- Pending: ``pjc3_spare``'s power targets (full load 108.7% and frozen
  full load 110.6% of ``pjc3_lp``'s, at most 101%) and ``pjc3_compact``'s
  (107.8% and 109.9%).
- Failed: ``pjc3_compact``'s layout checks: at the final stage the strip
  band's rows are 87.0% full against its bound of 85% (82.6% at
  placement); the layout routed with no rule violations and signs off.

The spare bases' tree
---------------------

``pjc3_spare`` and ``pjc3_compact`` take the power revision's settings,
and so its 45 ps slew aim, which was judged on ``pjc3_lp`` alone in R21.
On the spare bases the tree builder sized 449 of 481 clock gates to
ICGx8DC (``pjc3_lp``: 72) and built 480 clock buffers with 395 leaves
(``pjc3_lp``: 257 and 218); 139 leaves drive one sink, mostly an ICGx8DC.
The standard cells' clock power at full load rose from 8.7 mW
(``pjc3_lp``) to 12.7 mW, and the registers sit one buffer level deeper
(5+2 against 4+2), which puts the port registers 32 ps later than
``pjc3``'s. One trial of ``pjc3_spare`` at the tool's own aim, in a scratch
build from the same synthesis, sized 28 gates to ICGx8DC and built 407
buffers with 329 leaves, and missed setup by 0.8 ps at the ECO stage; it
was not taken and was not measured for power. A second trial kept the 45
ps aim and built the tree without looking at the data paths (the tree
builder's ``-no_timing``), from R22's placement of ``pjc3_spare`` in a
scratch build: the builder then saw the spare clock gates' enables, which
the reset selects drive across the die, 246 ps short before repair, as R22's
tree had (236 ps), but sized only 36 clock gates to ICGx8DC and built 416
buffers with 325 leaves (118 driving one sink, 72 of them spare clock
gates). It closed (+5.8 ps setup, +10.1 ps hold at FF in the flow's final
report), with a full load of 53.211 mW, 102.7% of ``pjc3_lp``'s (frozen
103.2%), against R22's 108.7%, but its port registers still arrived 33.9
ps after ``pjc3``'s at SS, with the registers at 4+2 levels. So the data
paths that the builder weighs, most likely those spare enables, drive the
gate upsizing; the lateness has another cause. Taking the setting would
have changed the settings file that every level's stamps read, and so a
new layout of every level, which this release did not make; the targets
stay pending and the drop-ins failed.

The speed grade's arrival
-------------------------

Two trials of ``pjc3_56g`` with a root stage ahead of its tree, in a
scratch build: BUFx16f gave +13.2 ps at the port registers at SS and +12.0
ps at FF against ``pjc3``'s (mean +9.3 and +9.8 ps), BUFx4 +13.3 and +11.6
ps (mean +9.7 and +9.7 ps), against a window of 10 ps. One stage adds about
22 ps at SS where the grade needs 3 to 18, so neither was taken, and the
grade's drop-in miss stays.

The compact revision's metal stage
----------------------------------

On the compact base the nearest spares left the metal stage's rule check
with 4 violations: a corner spacing between VSS and the stub of region
``r01``'s old enable on M4, and an end-of-line spacing on M4 where the new
piece of ``hwdata[2]``'s net tapped its kept wire beside a held net. The
patch now names four spares there (``spare_r00_flop_1`` and
``spare_g30_flop_0``, which open ``r00`` and ``k06`` as release 1.8's
layout did and as the reference netlist's list of opened regions says;
``spare_r00_AND2x2_2`` for CTRL's write bit; ``spare_cdr_out00_AND2x2_14``
for ``cdr_pred_phase[0]``) and skips ``spare_g42_AND2x2``, whose tie-low
net kept a 0.3 um M2 stub that the own dead-end check fails. The stage then
has no rule violation and one held stub (``spare_k06_region_enable``,
14.2 um up to M5).

Side by side, two sub-makes laid out the same spare or compact level into
one folder at once (views and equivalence reference as two prerequisites).
They now run in turn. ``pjc3_spare`` and ``pjc3_compact`` rebuilt alone
from the same commit came out with identical final DEF, netlist, SPEF and
views, so R22's layouts stand.

Open
----

- ``pjc3_56g``: drop-in arrival (mean -12.4 ps at SS, at most 10 ps) and
  the frozen tool row.
- ``pjc3_spare`` and ``pjc3_predoff``: drop-in arrival (+32.1 ps at SS at
  the port registers); ``pjc3_spare``'s and ``pjc3_compact``'s power
  targets (pending), from the tree under the 45 ps aim (above).
- ``pjc3_compact``: the strip band at 87.0% at the final stage (bound 85%).
- ``pjc3_lp``: full load 97.8% (release 1.4 97.1%, target 90%) and
  ``power_mw`` 45.855 mW against the goal of 45.278 mW, both pending.
- The flow's timer reads the metal revisions' setup below sign-off's
  (above); the cause is not known.
- The dither's seed follows the engines' drain: a tone enabled again while
  another tone of its engine runs does not restart the sequence, which the
  model follows, but a testbench that starts a case then must account for it.
