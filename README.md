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
FREEZE is clear. Release 1.9's sources are laid out only in the development
run R21 and are not signed off (below). The specification, the interface description, the design review
and the integration notes are in `doc/`.

![Routed layout of pjc3_compact_predoff, run R20](runs/pjc3_compact_predoff_final.png)

*Routed layout of `pjc3_compact_predoff` with the base's spare cells in red, region cells in green, the spares that the change took in yellow and its new wire segments in magenta (release run R20); `runs/pjc3_compact_predoff_change.png` shows the change up close.*

## Results

The verdicts and figures below come from the release run R20: `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 1f68edd with an
empty build folder, alone on the machine, every level laid out from the
sources whose tone loops carry fraction bits. One step failed, `pjc3_lp`'s
drop-in check (below); later commits change records, documents, the
pending list and its make variables (`runs/release_1_8.rst`).

Setup is sign-off's worst slack at SS (0.63 V, 100 C, 5% OCV), hold at SS
and FF. Full load is the own check's standard-cell power at TT; idle (at
most 15%) and one engine of three (at most 75%) are shares of it, bounded
by one and two of four at four engines. Drop is sign-off's static drop per
rail (at most 2.5%); `power_mw` is sign-off's estimate.

| Level | Release | Sign-off in R20 | Clock | Setup at SS | Hold at SS, FF | Die (um2), limit | Cells after routing | SLVT | Full load | Idle, one of three | Drop VDD, VSS | `power_mw` |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `pjc` | 1.0 | PASS, 28 passed | 678 ps | +16.3 ps | +27.7, +9.1 ps | 17,053.4 of 17,053.4 | 59,905 | 11.5% | 62.6 mW | 3.3%; 51.0% (one of four) to 68.5% (two of four) | 1.41%, 1.41% | 53.033 mW |
| `pjc-freeze` | 1.1 | PASS, 29 passed | 678 ps | +14.0 ps | +30.6, +9.7 ps | `pjc`'s outline | 60,455 | 11.4% | 62.9 mW | 3.3%; 51.0% to 68.4% | 1.41%, 1.41% | 53.078 mW |
| `pjc3` | 1.2 | PASS, 28 passed | 678 ps | +12.0 ps | +27.8, +9.0 ps | 14,559.0 of 15,000 | 51,028 | 6.8% | 51.1 mW | 3.6%, 63.1% | 1.18%, 1.30% | 45.628 mW |
| `pjc3_56g` | 1.3 | OPEN, 28 passed (frozen tool row) | 640 ps | +1.8 ps | +27.4, +9.9 ps | 14,559.0 of 14,559.1 | 51,875 | 10.0% | 54.8 mW at 640 ps | 3.5%, 62.7% | 1.22%, 1.35% | 47.241 mW |
| `pjc3_lp` | 1.4 | OPEN, 28 passed (power goal) | 678 ps | +5.6 ps | +22.1, +8.7 ps | 14,559.0 of 14,559.1 | 51,211 | 1.5% | 52.2 mW, 102.1% of `pjc3`'s (limit 90%) | 3.6%, 62.2% | 1.18%, 1.30% | 45.824 mW (goal 45.278) |
| `pjc3_spare` | 1.5 | PASS, 29 passed | 678 ps | +10.4 ps | +28.3, +8.8 ps | 14,559.0 of 14,559.1 | 53,316 | 1.6% | 52.5 mW, 100.6% of `pjc3_lp`'s (limit 101%); frozen 100.4% | 4.6%, 62.7% | 1.18%, 1.30% | 46.325 mW |
| `pjc3_predoff` | 1.5 | PASS, 29 passed | 678 ps | +9.6 ps | +29.5, +8.8 ps | the base's | the base's (0 cells added, removed, moved or resized; 64 nets) | the base's | 52.5 mW, 100.0% of the base's | 4.6%, 62.7% | 1.18%, 1.30% | 46.328 mW |
| `pjc3_compact` | 1.6 | PASS, 28 passed | 678 ps | +9.6 ps | +21.8, +9.3 ps | 12,947.6 of 13,103.2 | 53,003 | 0.6% | 51.9 mW, 99.4% of `pjc3_lp`'s (limit 101%); frozen 99.3% | 3.9%, 62.6% | 1.33%, 1.34% | 45.893 mW |
| `pjc3_compact_predoff` | 1.7 | PASS, 29 passed | 678 ps | +9.1 ps | +20.5, +9.3 ps | the base's | the base's (0 cells added, removed, moved or resized; 68 nets, 7 masks) | the base's | 51.9 mW, 100.01% of the base's (limit 101%) | 3.9%, 62.6% | 1.33%, 1.34% | 45.900 mW |

Only SIGNOFF PASS is signed off. The release bars (`signoff run
--release`) passed on R20's build for `pjc3_compact_predoff` (30 passed,
record 16 of 16); the other levels' bars were run on their layouts before
release 1.8 (`runs/release_1_7.rst` and earlier), not on R20's.

## Release 1.9 in development

The sources of commit eeebdd8 (and, for `pjc`, `pjc3` and `pjc3_56g`,
the identical netlists and settings of 704cb1e) were laid out in the
development run R21 in this checkout's build folder; no release run and no
sign-off of them was made. Figures are the flow's own final reports (setup
at SS, hold at SS and FF) and, for `pjc3_lp`, the own power check at TT
beside `pjc3`'s layout from the same run (`runs/release_1_9.rst`).

| Level | Setup at SS | Hold at SS, FF | Utilization at the floorplan | Result |
|---|---|---|---|---|
| `pjc` | +16.5 ps | +16.9, +8.1 ps | 65.2% in the frozen outline | closes |
| `pjc-freeze` | +9.8 ps | +28.7, +10.3 ps | `pjc`'s | closes; sign-off's frozen check passes (7 of 7) |
| `pjc3` | +6.7 ps | +25.3, +9.0 ps | 63.9% in the frozen outline | closes; full load 52.95 mW |
| `pjc3_56g` | +1.4 ps at 640 ps | +26.5, +8.0 ps | `pjc3`'s | closes |
| `pjc3_lp` | +5.7 ps | +28.2, +9.7 ps | `pjc3`'s | full load 51.80 mW, 97.8% of `pjc3`'s; frozen full load 72.1%; drop-in arrival within 10 ps |
| `pjc3_spare` | +5.8 ps | +28.8, +9.8 ps | `pjc3`'s | closes; power not measured |
| `pjc3_compact` | +6.0 ps | +29.5, +9.1 ps | the compact outline | closes; power not measured |
| `pjc3_predoff` | -10.8 ps | +28.8, +9.8 ps | the base's | misses setup (`u_summer.phase_index`) |
| `pjc3_compact_predoff` | | | | the metal stage leaves 4 rule violations |

## What stays open

Release 1.9 as a whole: its release run (one attempt failed at its first stamp, from the environment it was started in) and every level's sign-off, `pjc3_compact`'s floorplan bound raised from 72% to 73% for the dither logic, the
two metal revisions' closure on the new bases (above), `pjc3_lp`'s full
load (97.8% against release 1.4's 97.1%, and the 90% target), its
`power_mw` on the new layout (not measured), and the judgement of
`pjc3_spare` and `pjc3_compact` against the restored `pjc3_lp`. The rows
below are release 1.8's, from R20.

| Level | Open, with the reason in its release record |
|---|---|
| `pjc3_compact_predoff` | No power window applies a configuration, so the opened regions are measured closed. Two held, unloaded stubs that reach M5 stay (`spare_k06_region_enable` 13.7 um, `_025629_` 11.7 um). The `k06` region gate takes an early superset of its load enable. The reference names `r00`'s enable by a generated gate name. Mutants 97 and 107 survive sign-off's check. |
| `pjc3_compact` | Region cells are not restored to their planned cells after the tree. Mutants 31, 97 and 107 survive sign-off's check, as on `pjc3_lp`. |
| `pjc3_spare`, `pjc3_predoff` | The router's own timer reads less setup than sign-off on the change. The change's core PRED_OFF sits on a spare 30 um from its register, chosen on release 1.5's base. The bench's access after a core reset is accepted in the second cycle (C5), and the clear case runs without ADC words (C7). |
| `pjc3_lp` | Full load is 102.1% of `pjc3`'s against 90% in R20 and 97.8% in R21 (row `pjc3_lp-power-targets`). Sign-off's power goal is open (45.824 mW against 45.278 mW, row `pjc3_lp:goals:power_mw` in `signoff/pending`). `make pjc3_lp-dropin` fails: its mean `clk` register arrival at FF is 11.2 ps after `pjc3`'s (at most 10 ps), since `pjc3`'s new tree arrives 12.4 ps earlier at the port registers at SS than release 1.7's. The checker of held slots sees held write data by value only. Mutants 31 (equivalent by reasoning, not proven), 97 and 107 survive sign-off's check. |
| `pjc3_56g` | Sign-off's frozen comparison with `pjc3` cannot run, because it cannot compare levels whose top modules differ (tool row `pjc3_56g:frozen` in `signoff/pending`, same stop in R20), and `make pjc3_56g-dropin` stands in. The threshold-voltage recovery stops at its cap of 400 steps. Mutants 96 and 104 survive sign-off's check. |
| `pjc3` | Mutants 96 and 104 (killed by the internal-signal checks) survive sign-off's check. It places with SLVT and recovers it after routing, as the grade does. The two macros' RTL sources share package and submodule names, so a chip-level RTL simulation cannot hold both. |
| `pjc-freeze` | Sign-off's mutants check lists 96 and 103, which the project's internal-signal checks kill. The freeze case hides which slot takes a write to a frozen tone and which frame takes the FREEZE clear. |
| `pjc` | Control mutants 96 and 103 survive sign-off's check, invisible at the ports and killed by the internal-signal checks. The partial load of one engine of three is bounded, not measured. The requirements' 85,000 cells is an estimate. The SRAM power and every figure that rests on the SRAMs' typical-only views are estimates. The integration notes give every level's figures from R20, release 1.8's layouts. |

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
