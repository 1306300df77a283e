# Ventspils-PJC

Ventspils-PJC is the periodic-jitter canceller of one 53.125 Gb/s PAM4
receive lane. It sits between the lane's ADC and its equalizer. A
third-order comb decimates the CDR's phase-detector error, a bank of
resonator tones predicts the periodic part of the phase, and a four-tap
polyphase interpolator resamples every 18-sample ADC word at the predicted
phase, which also goes back to the CDR. Every level is one flat ASAP7 macro
with a 400 MHz AHB-Lite register port and full scan.

Level `pjc` has four engines (32 tones, 17 SRAMs) and a 1.476 GHz core
clock (678 ps), and `pjc-freeze` adds the adaptation freeze to it as an ECO
on its layout. `pjc3` is the same design at three engines (24 tones,
15 SRAMs), the size that the requirements plan, in an outline of its own.
The later levels keep `pjc3`'s outline and pins and are drop-ins for it.
`pjc3_56g` is closed at a 1.5625 GHz core clock (640 ps) for lanes at
56.25 Gb/s, and `pjc3_lp` recovers standard-cell power at full load with
FREEZE set, the state in which a lane spends most of its life. `pjc3_spare`
is the tape-out base with spare cells, and `pjc3_predoff` the first change
made on that base in metal only. `pjc3_compact` is the next tape-out base:
`pjc3_lp`'s function with spare cells, region gates over the spare clock
gates and the ECO reserve, in a die of 160.920 x 80.460 um (88.9% of
`pjc3`'s), a new macro with `pjc3`'s pins in their order along each
edge, and `pjc3_compact_predoff` its first metal revision, which adds
PRED_OFF in seven masks. From release 1.8 every level's tone loops carry
five fraction bits below their coefficients. Release 1.9 adds each
engine's 16-bit dither word below those bits before the loop updates are
truncated, so that the truncation is unbiased and neither loop drifts while
FREEZE is clear; its layouts come from the release run R22 (below). The specification, the interface description, the design review
and the integration notes are in `doc/`.

![Routed layout of pjc3_compact_predoff, run R22](runs/pjc3_compact_predoff_final.png)

*Routed layout of `pjc3_compact_predoff` with the base's spare cells in red, region cells in green, the spares that the change took in yellow and its new wire segments in magenta (release run R22); `runs/pjc3_compact_predoff_change.png` shows the change up close.*

## Results

The verdicts and figures below come from the release run R22: `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 1f0146c with an
empty build folder, every level laid out from release 1.9's sources. Steps
that failed for causes outside the design (two own utilization bounds, the
compact revision's metal stage) were mended and run again in the same build
folder on commits 24e921f and 183a81e, the layouts' files unchanged where
their inputs were (`runs/release_1_9.rst`). Later commits change records,
documents and the pending list.

Setup is sign-off's worst slack at SS (0.63 V, 100 C, 5% OCV), hold at SS
and FF. Full load is the own check's standard-cell power at TT; idle (at
most 15%) and one engine of three (at most 75%) are shares of it, bounded
by one and two of four at four engines. Drop is sign-off's static drop per
rail (at most 2.5%); `power_mw` is sign-off's estimate.

| Level | Release | Sign-off in R22 | Clock | Setup at SS | Hold at SS, FF | Die (um2), limit | Cells after routing | SLVT | Full load | Idle, one of three | Drop VDD, VSS | `power_mw` |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `pjc` | 1.0 | PASS, 27 passed | 678 ps | +22.4 ps | +10.3, +7.5 ps | 17,053.4 of 17,053.4 | 62,884 | 10.7% | 64.7 mW | 3.2%; 50.5% (one of four) to 68.4% (two of four) | 1.41%, 1.41% | 53.374 mW |
| `pjc-freeze` | 1.1 | PASS, 28 passed | 678 ps | +17.0 ps | +24.3, +9.7 ps | `pjc`'s outline | 63,470 | 10.6% | 65.0 mW | 3.2%; 50.4% to 68.4% | 1.41%, 1.41% | 53.428 mW |
| `pjc3` | 1.2 | PASS, 27 passed | 678 ps | +10.7 ps | +25.5, +8.8 ps | 14,559.0 of 15,000 | 51,580 | 7.4% | 53.0 mW | 3.6%, 62.2% | 1.18%, 1.30% | 45.964 mW |
| `pjc3_56g` | 1.3 | OPEN, 27 passed (frozen tool row) | 640 ps | +2.3 ps | +26.9, +5.6 ps | 14,559.0 of 14,559.1 | 52,816 | 11.8% | 56.2 mW at 640 ps | 3.5%, 62.1% | 1.22%, 1.35% | 47.515 mW |
| `pjc3_lp` | 1.4 | OPEN, 27 passed (power goal) | 678 ps | +1.8 ps | +27.1, +9.2 ps | 14,559.0 of 14,559.1 | 51,570 | 2.0% | 51.8 mW, 97.8% of `pjc3`'s (limit 90%, pending) | 3.8%, 62.2% | 1.18%, 1.30% | 45.855 mW (goal 45.278) |
| `pjc3_spare` | 1.5 | PASS, 28 passed | 678 ps | +7.9 ps | +28.8, +9.5 ps | 14,559.0 of 14,559.1 | 53,325 | 1.3% | 56.3 mW, 108.7% of `pjc3_lp`'s (limit 101%, pending); frozen 110.6% | 4.8%, 62.9% | 1.18%, 1.30% | 47.163 mW |
| `pjc3_predoff` | 1.5 | PASS, 28 passed | 678 ps | +8.7 ps | +28.8, +9.5 ps | the base's | the base's (0 cells added, removed, moved or resized; 63 nets) | the base's | 56.3 mW, 100.0% of the base's | 4.8%, 62.9% | 1.18%, 1.30% | 47.165 mW |
| `pjc3_compact` | 1.6 | PASS, 27 passed | 678 ps | +4.3 ps | +29.0, +8.4 ps | 12,947.6 of 13,103.2 | 53,282 | 1.9% | 55.8 mW, 107.8% of `pjc3_lp`'s (limit 101%, pending); frozen 109.9% | 4.6%, 62.9% | 1.33%, 1.34% | 46.979 mW |
| `pjc3_compact_predoff` | 1.7 | PASS, 28 passed | 678 ps | +3.5 ps | +29.0, +8.4 ps | the base's | the base's (0 cells added, removed, moved or resized; 67 nets, 7 masks) | the base's | 55.8 mW, 100.01% of the base's (limit 101%) | 4.6%, 62.9% | 1.33%, 1.34% | 46.985 mW |

Only SIGNOFF PASS is signed off. The release bars (`signoff run
--release`) were not run on R22's build; they last passed on R20's for
`pjc3_compact_predoff` (release 1.8), and for the other levels on layouts
before release 1.8 (`runs/release_1_7.rst` and earlier).

Own checks and drop-ins that failed in R22: `pjc3_56g`'s drop-in (mean
`clk` register arrival 12.4 ps before `pjc3`'s at SS, at most 10 ps),
`pjc3_spare`'s and `pjc3_predoff`'s drop-ins (port registers 32.1 ps after
`pjc3`'s at SS, 18.6 ps at FF) and `pjc3_compact`'s layout checks (its
strip band 87.0% full at the final stage, bound 85%). The flow's own timer
reads `pjc3_predoff` at -10.8 ps and `pjc3_compact_predoff` at -0.4 ps,
where sign-off passes them (`runs/release_1_9.rst`).

## What stays open

Release 1.9 in R22: the drop-in arrival of `pjc3_56g` (12.4 ps early at
SS; a root stage, tried twice, adds about 22 ps), of `pjc3_spare` and of
`pjc3_predoff` (32.1 ps late at SS), the power targets of `pjc3_spare` and
`pjc3_compact` (108.7% and 107.8% of `pjc3_lp`'s full load against 101%,
pending: under the power revision's 45 ps slew aim the tree builder sized
449 of their 481 clock gates to the largest cell and doubled the leaf
buffers, and their port registers sit one buffer level deeper),
`pjc3_compact`'s strip band at 87.0% at the final stage (bound 85%), the
flow timer's reading of the metal revisions below sign-off's, and
`pjc3_lp`'s full load (97.8% against the 90% target) and `power_mw`
(45.855 mW against 45.278 mW), both pending. The own utilization bounds
were raised for the dither logic's growth in the held outlines: `pjc`'s to
66% (65.2%), `pjc3_compact`'s to 73% at the floorplan (72.1%) and 79% at
the final stage (78.0%). The rows below are carried from release 1.8 and
still hold where they name a level's own reasons.

| Level | Open, with the reason in its release record |
|---|---|
| `pjc3_compact_predoff` | No power window applies a configuration, so the opened regions are measured closed. One held, unloaded stub that reaches M5 stays (`spare_k06_region_enable`, 14.2 um in R22). The `k06` region gate takes an early superset of its load enable. The reference names `r00`'s enable by a generated gate name. Four lines of the patch name their spares on this base (R22's rule violations and stubs). Mutants 32 (the one of `pjc3_compact`'s 31) and 97 survive sign-off's check in R22. |
| `pjc3_compact` | Region cells are not restored to their planned cells after the tree. Its power targets are pending and its strip band exceeds its bound in R22 (above). Mutants 31 (equivalent by reasoning, not proven) and 97 survive sign-off's check in R22. |
| `pjc3_spare`, `pjc3_predoff` | Drop-in arrival and the base's power targets fail in R22 (above). The router's own timer reads less setup than sign-off on the change (-10.8 ps against +8.7 ps in R22). Mutant 97 survives sign-off's check, and 32 on the change. The change's core PRED_OFF sits on a spare 30 um from its register, chosen on release 1.5's base. The bench's access after a core reset is accepted in the second cycle (C5), and the clear case runs without ADC words (C7). |
| `pjc3_lp` | Full load is 97.8% of `pjc3`'s in R22 against 90% (102.1% in R20; row `pjc3_lp-power-targets`). Sign-off's power goal is open (45.855 mW against 45.278 mW in R22, row `pjc3_lp:goals:power_mw` in `signoff/pending`). `make pjc3_lp-dropin` passes in R22 (mean `clk` register arrival -5.3 ps at SS and +3.4 ps at FF from `pjc3`'s). The checker of held slots sees held write data by value only. Mutant 97 survives sign-off's check in R22. |
| `pjc3_56g` | Sign-off's frozen comparison with `pjc3` cannot run, because it cannot compare levels whose top modules differ (tool row `pjc3_56g:frozen` in `signoff/pending`, same stop in R20 and in R22 with signoff 1.6d), and `make pjc3_56g-dropin` stands in; in R22 it fails on the mean register arrival (above). The threshold-voltage recovery stops at its cap of 400 steps. Mutant 96 survives sign-off's check in R22. |
| `pjc3` | Mutant 96 (killed by the internal-signal checks) survives sign-off's check in R22. It places with SLVT and recovers it after routing, as the grade does. The two macros' RTL sources share package and submodule names, so a chip-level RTL simulation cannot hold both. |
| `pjc-freeze` | Sign-off's mutants check lists 96 in R22, which the project's internal-signal checks kill. The freeze case hides which slot takes a write to a frozen tone and which frame takes the FREEZE clear. |
| `pjc` | Control mutant 96 survives sign-off's check in R22, invisible at the ports and killed by the internal-signal checks. The partial load of one engine of three is bounded, not measured. The requirements' 85,000 cells is an estimate. The SRAM power and every figure that rests on the SRAMs' typical-only views are estimates. The integration notes give every level's figures from R22. |

Each level also keeps what stays open for the levels before it, except that
`pjc3` and later levels measure the load of one engine of three.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` runs: the model tests, then nine lines, seven at a time (releases 1.0 and 1.1, one for each `pjc3` level, and the drop-in floorplan checks against `pjc3`'s placement); `pjc3_compact` runs through the routed repair, and `pjc3_compact_predoff` gets its bench, mutants, internal-signal checks and the early check on its reference netlist; later layout stages, metal stages, views and power are left to `make signoff` |
| `make signoff` | the release run: every level from its sources to its sign-off, own checks, records and internal-signal checks, then the drop-in checks and power targets of the `pjc3` levels |
| `make final gds views` | release 1.0's layout to GDS, and the hand-off views of every level (GDS, LEF, netlist, SS and FF Liberty, SPEF, the SDC of each mode) in its `views` folder; fails if a view is missing or empty |
| `make freeze` | release 1.1's ECO on 1.0's final database, in `build/freeze` |
| `make LEVEL-source`, `make LEVEL-gds`, `make LEVEL-TARGET` | for each `pjc3` level: the derived sources, the layout to GDS, or any other target of the Makefile, in `build/LEVEL` |
| `make LEVEL-dropin`, `make LEVEL-power-targets` | the drop-in checks against `pjc3`, and the power targets, of the levels that have them |
| `make pjc3_spare-spares`, `make pjc3_spare-spare-power`, `make pjc3_predoff-eco` | the base's final DEF against its spare table, with the reserve trial; the spares' part of its full load; the change's metal stage on the base's final database |
| `make pjc3_compact-spares`, `make pjc3_compact-layout-checks`, `make pjc3_compact-spare-power`, `make compact-picture` | the compact base against its spare table with the reserve trial and the enables of its spare and region gates; utilization bounds, pin order against `pjc3`, row density by band and clock arrival beside `pjc3`'s; the spares' and regions' power and the cost of reopening each region; its picture |
| `make pjc3_compact_predoff-eco`, `make pjc3_compact_predoff-dropin`, `make pjc3_compact_predoff-change-power`, `make pjc3_compact_predoff-track-room`, `make compact-predoff-picture` | the metal revision's stage on the compact base's final database; its checks against the base (arrival, LEF, pins and pin order, wiring by layer with M5 to V8 held and dead ends, spares left, enables); its power item by item; the M3 room along its crossing net; its pictures |
| `make checks`, `make records`, `make paths` | `pjc`'s own checks, hold and clock-tree records, and worst setup paths by class |
| `make internal_checks`, `make internal_mutants`, `make freeze-internal`, `make LEVEL-internal` | the bench with internal-signal checks, and the two mutants that they kill, on release 1.0's RTL, release 1.1's patched copy or a level's copy |
| `make counts` | the first synthesis for one to four engines |

`build/` may be a link to a larger disk.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Python 3. The tools for synthesis, layout, simulation and equivalence,
the open tools beside them, their versions and the step that each runs are
listed in `tools/README.rst`, and `tools/` holds their make includes,
scripts and hooks.

## Release history

`runs/README.rst` lists every run with its commit, stage and figures. The
release records `runs/release_1_0.rst` to `runs/release_1_9.rst` give each
release's run, targets and results, what it closed, what stays open and
its make targets, and the records of the levels' development runs stand
beside them. `eco/retired/` keeps the PRED_OFF metal patches of
release 1.7 (`predoff_metal.tcl`, for the bases synthesized from the
sources of commit ed2f0b1) and release 1.8 (`predoff_metal_1_8.tcl`,
commit 1f68edd); at those commits each is `flow/predoff_metal.tcl`. No
build or CI step reads them.
