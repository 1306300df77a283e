# Ventspils-PJC

Ventspils-PJC is the periodic-jitter canceller of one 53.125 Gb/s PAM4
receive lane. It sits between the lane's ADC and its equalizer: a
third-order comb decimates the CDR's phase-detector error, 32 resonator
tones in four engines predict the periodic part of the phase, and a
four-tap polyphase interpolator resamples every 18-sample ADC word at the
predicted phase. The predicted phase also goes back to the CDR. The block is
one flat ASAP7 macro, level `pjc`, with a 1.476 GHz core clock (678 ps)
and a 400 MHz AHB-Lite register port, 17 SRAMs (nine 64x28 coefficient
banks and two 32x46 regfiles for each of the four engines) and full scan.
The same design at three engines (24 tones, 15 SRAMs), the size the
requirements plan, is a second macro, level `pjc3`, in an outline of its
own, and `pjc3_56g` is `pjc3` closed again at a 1.5625 GHz core clock
(640 ps) for lanes at 56.25 Gb/s, a drop-in for it in the same outline
with the same pins. `pjc3_lp` is a revision of `pjc3` under the macro's
own name, with its standard-cell power recovered at full load with FREEZE
set, the state in which a lane spends most of its life.

![Routed layout of pjc3, run R12](runs/pjc3_final.png)

The design is described in `doc/spec.rst` (the plan, with floorplan and
clocking), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (the review's findings), and the notes for the
level that integrates the macro are in `doc/integration.rst`. Runs and
their records are in `runs/`. Release 1.1 adds the adaptation freeze as an
ECO on release 1.0's layout; its patch is `eco/freeze.patch`. Release 1.2
adds `pjc3`, built from release 1.1's sources at three engines, release
1.3 its speed grade `pjc3_56g`, and release 1.4 its power revision
`pjc3_lp`, whose patch is `eco/power.patch`. The tool-specific parts of the
flow and their versions are in `tools/`.

## Release 1.4

Release 1.4 is `pjc3_lp`, the power revision of `pjc3`: release 1.1's
function at `ENGINES` = 3, cycle for cycle at every port, at 678 ps, in
`pjc3`'s outline with `pjc3`'s pins, supply grid and scan ports, built
again with its standard-cell power recovered. It is a revision of the same
macro, so its top module, netlist, LEF macro, GDS top cell and Liberty cell
keep the name `pjc3`, and its views stand in `build/pjc3_lp/views` under
the macro's file names, naming the revision where the format has a place
for it. It is signed off by `signoff/pjc3_lp.toml` against the locked
`signoff/pjc3_lp.limits.toml` (`pjc3`'s limits with a die of at most
14,559.1 um2), with a goal on sign-off's power and the frozen comparison
with `pjc3`'s final DEF. `make pjc3_lp-source` derives its sources as
`pjc3`'s with `eco/power.patch` applied after the freeze patch: a frozen
slot that carries no tone write leaves its coefficients, the registers
that only carry them back and the loop products' operands as they are, by
register enables alone. The layout recovers thresholds (SLVT to LVT, then
LVT logic to RVT, with no pass cap) and puts one buffer ahead of the `clk`
tree's root, so that the port registers see the clock within 10 ps of
`pjc3`'s. The specification's power-revision section, the interface
description's revision section and the review's findings P1 to P5 and R1
to R6 give what differs; `runs/pjc3_lp_breakdown.rst` breaks `pjc3`'s
power down, `runs/pjc3_lp.rst` records the runs L1 to L5, and the
integration notes have a `pjc3_lp` section with the revision's chain
table.

![Routed layout of pjc3_lp, run R14](runs/pjc3_lp_final.png)

Releases 1.0 to 1.3 are unchanged: the release run rebuilt all four, and
the final DEFs of `pjc`, the freeze ECO, `pjc3` and `pjc3_56g` equal R13's
byte for byte, with R13's sign-off figures.

The release run, R14, ran `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 6f84ec1 with an empty build folder: releases 1.0 to 1.3 as
before, and `pjc3_lp` from its derived sources to its sign-off, own
checks, records, internal-signal checks, the drop-in checks and the power
targets against `pjc3`'s loads from the same run. The sign-off runs of
`pjc` and `pjc3` ended in SIGNOFF PASS, that of `pjc3_56g` in SIGNOFF OPEN
on its tool row as released, and that of `pjc3_lp` in SIGNOFF OPEN, with 28
checks passed and its power goal open (see Open below). The freeze ECO's
sign-off run stopped without a verdict when the machine ran out of memory
and was run again alone on the same build: SIGNOFF PASS, 29 passed, with
R13's figures. `signoff run --release` on R14's build then passed on `pjc`
(29 passed), `pjc-freeze` (30) and `pjc3` (29), each record 16 of 16, and
failed on `pjc3_56g` on its frozen tool row alone and on `pjc3_lp` on its
power goal alone (29 passed each, record 16 of 16), since the release bars
allow nothing open. CI (`.ci/run`, empty HOME) passed on 992d4ec in 35
minutes, five lines, with the revision's mutants, coverage and
internal-signal checks. The release is
the commit that first carries this section; its design, patches,
constraints, flow, scripts, tool part, Makefile and sign-off
configurations are those of 6f84ec1, and the commits after it add only
records, documents and the text of the pending row. The repository carries
no tag for it.

All figures below come from R14 at commit 6f84ec1, against `pjc3`'s loads
and figures from the same run.

| Target | Limit | Result (R14, `pjc3_lp`) |
|---|---|---|
| Full load, standard cells at TT | at most 90% of `pjc3`'s full load | 49.6 mW against 51.1 mW, 97.1%: not met, pending |
| Full load with FREEZE set | at most 85% of `pjc3`'s full load, and below `pjc3`'s frozen load | 37.9 mW: 74.2% of `pjc3`'s full load, 74.1% of its frozen load |
| Idle | at most 15% of its own full load | 3.8% |
| One engine of three | at most 75% of its own full load | 63.1%; two of three 79.7%, no limit |
| Sign-off's `power_mw` (goal) | at most 45.278 mW (`pjc3`'s 45.757 less 5% of its 9.563 mW of standard cells) | 45.421 mW: not met, pending |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | setup +10.2 ps (sign-off) |
| Hold at SS and FF | met | +28.5 ps at SS, +9.0 ps at FF (sign-off) |
| Throughput | 1 word a cycle (goal) | 1.0 |
| Outline, pins, pin order | `pjc3`'s; die at most 14,559.1 um2 | 14,559.0 um2; sign-off's frozen comparison with `pjc3`'s final DEF passed; drop-in checks and LEF abstracts equal |
| Mean `clk` arrival at the port registers | within 10 ps of `pjc3`'s at SS and FF | 249.0 ps against 244.5 ps at SS (+4.5), 145.1 against 141.5 ps at FF (+3.6) |
| Cells | at most 95,000 planned | 46,666 synthesized, 50,234 after routing |
| SLVT share | at most 25% | 0.56% (own check) |
| Router DRC, deck DRC, LVS | clean | 0 markers; 0 violations on 36 of 162 windows (24,638 markers in 16 rules that stock blocks break too, not judged); 0 shorts, 0 of 424 ports unlabelled |
| Static IR drop | 2.5% a rail | VDD 1.18% (8.27 mV), VSS 1.30% (9.10 mV) |
| Scan | every chain shifts | 16 of 16 chains (493 and 494 stages, 142 on `hclk`), the revision's own table |
| Mutants and coverage | sign-off's thresholds | 29 of 30, control 18 of 20; 100% of lines, 99.6% of branches; the eight mutants of the held slots caught by the internal-signal checks |
| Equivalence | netlist equal to the RTL | sign-off's equiv and rtl passed |

Closed in release 1.4:

- The breakdown of `pjc3`'s power before any measure, with sign-off's
  standard-cell part (9.563 mW) explained against the own check's 51.1 mW.
- The power patch with FREEZE carried to R+6, tone writes never held and
  no gate or select on data from R+4 to R+6; the locked bench, sign-off's
  mutants and coverage, the internal-signal checks and a checker of held
  slots with eight mutants on the patched copy.
- The frozen target: 74.2% of `pjc3`'s full load, below its frozen load.
- The drop-in: outline, pins, pin order, LEF abstract, scan ports and the
  port registers' clock arrival held to `pjc3`'s; the revision's own chain
  table; views under the macro's name.
- The internal-signal checks of every patched copy (freeze, `pjc3`,
  `pjc3_56g`, `pjc3_lp`) in `make signoff` and in CI.

Open, with reasons:

- The full-load target: 97.1% of `pjc3`'s full load against 90%, after
  three attempts (the clock edge at the registers with power recovery and
  the SLVT recovery; power pricing at placement; the tree's buffers and
  trunk rule with the RVT recovery). At full load every register loads
  every cycle, so the clock network (19.0 of 51.1 mW) does not shrink with
  enables, and the layout's measures reach about 3%; `make
  pjc3_lp-power-targets` judges it as pending.
- Sign-off's power goal: 45.421 mW against 45.278 mW, on the row
  `pjc3_lp:goals:power_mw` in `signoff/pending`, so the revision's verdict
  is SIGNOFF OPEN and its release bars fail on it.
- The checker of held slots sees held write data by value only, so a
  clock gate left open in a held slot is seen by the power check alone
  (review R4).
- Mutants 30, 97 and 107 survive sign-off's check on the revision, as 30,
  96 and 104 do on `pjc3`.
- What stays open for releases 1.0 to 1.3 below holds for the revision
  too.

## Release 1.3

Release 1.3 is `pjc3_56g`, the speed grade of `pjc3` for lanes at
56.25 Gb/s: release 1.1's function at `ENGINES` = 3, cycle for cycle at
every port, closed at a 640 ps `clk` (1.5625 GHz, the baud rate of
28.125 GBd over 18) in `pjc3`'s outline with `pjc3`'s pins, supply grid and
scan ports, so that a chip swaps the macro without touching its floorplan,
its top-level routing or its clock balance. It is signed off by
`signoff/pjc3_56g.toml` against the locked `signoff/pjc3_56g.limits.toml`
(`pjc3`'s limits with `clk` at 640 ps, the core ports at the
requirements' delays in picoseconds, the SRAM power figures scaled with
the clock, and a die of at most 14,559.1 um2). Its top module, netlist,
LEF macro, GDS top cell and Liberty cell are all `pjc3_56g`. No RTL file
is copied, edited or retimed for it: `make pjc3_56g-source` derives its
sources as `pjc3`'s, with the grade's name and period, and the
constraints take the core period from the level
(`constraints/pjc_level.tcl`), so that those of `pjc` and `pjc3` are
unchanged. The floorplan holds `pjc3`'s outline and places every pin from
`pjc3`'s pin table (`flow/pins_pjc3.txt`); the 15 macros stand where
`pjc3`'s do. 640 ps closed with SLVT allowed at placement and a
threshold-voltage recovery after the routed repair (`flow/levels.tcl`,
`flow/vt_recovery.tcl`). The specification's speed-grade section, the
interface description's grade section and the review's findings V1 to V3
and S1 to S10 give what differs; the integration notes have a `pjc3_56g`
section, and `runs/pjc3_56g.rst` the development runs G0 to G3 with the
worst paths by class against `pjc3`.

![Routed layout of pjc3_56g, run R13](runs/pjc3_56g_final.png)

Releases 1.0 to 1.2 are unchanged: the release run rebuilt all three, and
their final DEFs equal those of a rebuild of R12's commit 494d015 on the
same machine, byte for byte (R12's own build folders were lost with its
machine), with the figures of R12's records.

The release run, R13, ran `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 1b2ec87 with an empty build folder: releases 1.0, 1.1 and
1.2 as before, and `pjc3_56g` from its derived sources to its sign-off,
own checks, records and the drop-in checks against `pjc3`. The sign-off
runs of `pjc`, `pjc-freeze` and `pjc3` ended in SIGNOFF PASS; that of
`pjc3_56g` ended in SIGNOFF OPEN, with 28 checks passed and both goals
met, because its frozen comparison with `pjc3` cannot run (see Open
below). `signoff run --release` then passed on
`pjc`, `pjc-freeze` and `pjc3` on the same build, each with its figures
within the record (16 of 16), and failed on `pjc3_56g` on the frozen
comparison alone, which the release bars do not allow open (its record 16
of 16, every other check passed). The whole `make signoff` took 64
minutes. Release 1.3, with the grade not signed off for that one
item, is the commit that first carries this section; its design, patch, constraints, flow, scripts, tool part,
Makefile and sign-off configurations are those of 1b2ec87, and the commits
between add only the records and documents. The repository carries no tag
for it. The records are `runs/release_1_3.rst` and `runs/pjc3_56g.rst`,
and `runs/signoff.csv` holds the grade's figures.

All figures below come from R13 at commit 1b2ec87.

| Target | Limit | Result (R13, `pjc3_56g`) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 640 ps | setup +8.8 ps (sign-off), at the CDR input |
| Hold at SS and FF | met | +27.6 ps at SS, +6.5 ps at FF (sign-off) |
| Modes and corners | `func`, `shift`, `capture` at SS and FF | slack 69 of 69 items passed |
| Throughput | 1 word a cycle (goal) | 1.0 (`bench_words_per_cycle`) |
| Outline | `pjc3`'s; die at most 14,559.1 um2 (goal) | 170.640 x 85.320 um, 14,559.0 um2; 63.6% at the floorplan, a stated departure from 63% |
| Pins and pin order | `pjc3`'s | 424 pins, direction, use, shapes, places and order on each edge equal to `pjc3`'s final DEF; LEF abstracts equal (drop-in checks) |
| Mean `clk` arrival at the port registers | within 10 ps of `pjc3`'s at SS and FF | 246.1 ps against 244.5 ps at SS (+1.6), 142.5 against 141.5 ps at FF (+1.0) (drop-in check) |
| Cells | at most 95,000 planned | 48,433 synthesized, 51,583 after routing |
| SLVT share | at most 25% | 13.2%, 6,791 of 51,583 cells (own check) |
| Router DRC | clean | 0 markers |
| Deck DRC | clean | 0 violations on 36 of the die's 162 windows (sign-off's sample); 25,464 markers in 15 rules that stock blocks break too are not judged |
| LVS | clean | passed: 0 shorts, 0 of 58,307 nets open, 0 of 424 ports unlabelled (metal traced to the cells' pins; no device extracted) |
| Static IR drop | 2.5% a rail | VDD 1.22% (8.56 mV), VSS 1.35% (9.42 mV) |
| Idle power | at most 15% of full | 3.7% (own check, bench clock at 640 ps) |
| Partial power, one engine of three | at most 75% of full | 63.1% (own check); two of three 80.0%, no limit |
| Full-load standard-cell power | | 54.5 mW at TT (own check); 76.1 mW with the SRAM figures, an estimate; 54.6 mW with FREEZE set |
| Scan | every chain shifts | 16 of 16 chains (484 and 485 stages, 142 on `hclk`) |
| Mutants and coverage | sign-off's thresholds | 29 of 30, control 18 of 20; 100% of lines, 99.5% of branches |
| Equivalence | netlist equal to the RTL | sign-off's equiv and rtl passed; the equivalence checker proves the routed-repair netlist equal to the derived RTL in CI |
| Frozen against `pjc3` (ports, pins, pin order, outline) | sign-off's frozen check | open: a tool row (below); the drop-in checks stand in |

Closed in release 1.3:

- The grade's documents and their review (V1 to V3, S1 to S10) before its
  synthesis at 640 ps; the locked limits copied unchanged.
- 640 ps met in `pjc3`'s outline with `pjc3`'s pins and macro places,
  without retiming: both goals met, every sign-off check but the frozen
  one passed.
- The drop-in: outline, pins, pin order, LEF abstract and the port
  registers' clock arrival held to `pjc3`'s, checked on the routed layout.
- The internal-signal checks on the grade's copy with the bench at 640 ps
  (`make pjc3_56g-internal`, run on R13's build after the release run):
  12 of 12 runs passed, and both mutants that the ports cannot see killed.
- Own checks on the routed layout, power measured at 640 ps at five loads;
  hold record by class, clock-tree record and worst paths by class against
  `pjc3`; the nine views beside those of the three earlier levels.
- CI carries the grade beside `pjc` and `pjc3`.

Open, with reasons:

- `pjc3_56g:frozen` in `signoff/pending`, a tool row: the check writes the
  start layout (`pjc3`'s final DEF) as a netlist and then asks it for the
  module `pjc3_56g`, and stops ("Module `pjc3_56g' not found"); tried again
  in R13 with signoff 1.6d, with the same result. It cannot compare two
  levels whose top modules differ, which a drop-in under another name is.
  `make pjc3_56g-dropin` compares the die, core, rows, pins, pin order and
  the LEF abstracts in its place. With the row open, the grade is not
  signed off (SIGNOFF OPEN) and its release bars fail.
- The threshold-voltage recovery stops at its cap of 400 steps with
  candidates untried, so the grade's SLVT share is not the least that its
  slack allows.
- Mutants 30, 96 and 104 survive sign-off's check as for `pjc3`.
- What stays open for releases 1.0 to 1.2 below holds for the grade too.

## Release 1.2

Release 1.2 is the macro `pjc3`: release 1.1's function, FREEZE included,
at `ENGINES` = 3, laid out from its own synthesis in its own outline and
signed off on its own by `signoff/pjc3.toml` against the locked
`signoff/pjc3.limits.toml` (the limits of `pjc` with at most 95,000 cells
and a die of at most 15,000 um2). Its top module, netlist, LEF macro, GDS
top cell and Liberty cell are all `pjc3`. No RTL file is copied or edited
for it: `make pjc3-source` applies `eco/freeze.patch` to a copy of the
sources in `build/pjc3/src`, sets `ENGINES` and the top module's name
(`scripts/derive_source.py`) and has the copy's model write its cases, and
every later target is the Makefile's own, run again for the level
(`make pjc3-TARGET`). The flow scripts are `pjc`'s, driven by each level's
settings in `flow/levels.tcl`. The specification's derivative section, the
interface description's `pjc3` section and the review's findings D1 to D6
give what differs; the integration notes have a `pjc3` section.

Release 1.0 and the 1.1 ECO are unchanged: their RTL, patch (its RTL part),
constraints and layout are as released, and the release run rebuilt both,
1.0's and the ECO's final DEFs equal to R11's.

The release run, R12, ran `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit 494d015 with an empty build folder: release 1.0 and the
1.1 ECO as before, then `pjc3` from its derived sources to its sign-off,
own checks and records. All three sign-off runs ended in SIGNOFF PASS, and
`signoff run --release` then passed on each configuration on the same
build, each with its figures within the record (16 of 16). `pjc3`'s layout
equalled that of its development run P1, DEF for DEF. Release 1.2 is the
commit that first carries this section; its design, patch, constraints,
flow, scripts, tool part, Makefile and sign-off configurations are those of
494d015, and the commits between add only the records and documents. The
repository carries no tag for it. The records are `runs/release_1_2.rst`
and `runs/pjc3.rst`, and `runs/signoff.csv` holds `pjc3`'s figures.

All figures below come from R12 at commit 494d015.

| Target | Limit | Result (R12, `pjc3`) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | setup +24.1 ps (sign-off) |
| Hold at SS and FF | met | +27.4 ps at SS, +8.6 ps at FF (sign-off) |
| Modes and corners | `func`, `shift`, `capture` at SS and FF | slack 69 of 69 items passed |
| Throughput | 1 word a cycle (goal) | 1.0 (`bench_words_per_cycle`) |
| Outline | 2:1, 63% at the floorplan; die at most 15,000 um2 (goal) | 170.640 x 85.320 um, 14,559.0 um2, 62.9% at the floorplan |
| Cells | at most 95,000 | 47,392 synthesized, 50,849 after routing |
| SLVT share | at most 25% | 11.3%, 5,738 of 50,849 cells (own check) |
| Router DRC | clean | 0 markers |
| Deck DRC | clean | 0 violations on 36 of the die's 162 windows (sign-off's sample); 26,863 markers in 14 rules that stock blocks break too are not judged |
| LVS | clean | passed: 0 shorts, 0 of 57,636 nets open, 0 of 424 ports unlabelled (metal traced to the cells' pins; no device extracted) |
| Static IR drop | 2.5% a rail | VDD 1.18% (8.28 mV), VSS 1.30% (9.1 mV) |
| Idle power | at most 15% of full | 3.9% (own check) |
| Partial power, one engine of three | at most 75% of full | 63.1% (own check); two of three 79.6%, no limit |
| Full-load standard-cell power | | 51.1 mW at TT (own check); 71.5 mW with the SRAM figures, an estimate; 51.2 mW with FREEZE set |
| Scan | every chain shifts | 16 of 16 chains (484 and 485 stages, 142 on `hclk`) |
| Mutants and coverage | sign-off's thresholds | 29 of 30, control 18 of 20; 100% of lines, 99.5% of branches |
| Equivalence | netlist equal to the RTL | sign-off's equiv and rtl passed; the equivalence checker proves the routed-repair netlist equal to the derived RTL in CI |

Closed in release 1.2:

- The derivative's documents and their review (D1 to D6), before its
  floorplan; the outline derived from its first synthesis by `pjc`'s rule
  and held by the floorplan since.
- Model, cases and bench for 24 tones: release 1.1's runs bit-exact, the
  partial run with one engine of three and two of three (`partial_half`),
  tones 24 to 31 refused while frozen, full load with FREEZE set as a case
  of its own; mutants 29 of 30, control 18 of 20, coverage 100% of lines
  and 99.5% of branches on `pjc3`'s configuration; the internal-signal
  checks on its copy kill the two mutants that the ports cannot see.
- The layout from synthesis through sign-off with both goals met, the own
  checks (SLVT, utilization, scan shift through all 16 chains, four-state
  reset, power at five loads), the hold record by class and the clock-tree
  record (`runs/pjc3.rst`), and all nine views.
- The requirements' partial load, one engine of three, measured directly.
- Full load with FREEZE set, measured on `pjc3` and on the 1.1 ECO's layout.
- CI carries `pjc3` beside `pjc`.

Open, with reasons:

- Mutant 30 survives on `pjc3` (an engine's saturation comparison with bit
  4 of its input stuck at 0): an exhaustive check of all 2^19 inputs shows
  it equivalent, and the sign-off's proof ran out of its time. 96 and 104
  (1.0's 96 and 103) are invisible at the ports and killed by the
  internal-signal checks, as for `pjc`.
- The two macros' RTL sources share the package and submodule names, so a
  chip-level RTL simulation cannot hold both; a chip takes their netlists.
- What stays open for releases 1.0 and 1.1 below holds for `pjc3` too,
  except the partial load, which `pjc3` measures.

## Release 1.1

Release 1.1 lets the lane's firmware hold every tone's frequency
coefficient and gain while the CDR relocks or the link retrains, without
disabling the tones. CTRL bit 1 is FREEZE (read-write, reset 0). It reaches
the core with the rest of the configuration at a frame boundary, each slot
samples it with its tone's enable, and a frozen slot writes a and g back as
it read them, while the tones' state, outputs, the summer and the
interpolator go on. Writes to TONE_FREQ and TONE_GAIN of an enabled tone are
taken while frozen, and the tone then keeps the written value. The
specification's Adaptation freeze section and the interface description give
the behaviour, and `doc/design_review.rst` the review of the change.

The change arrived after release 1.0, so it is a functional ECO on 1.0's
final database, and make still rebuilds release 1.0 as it was. `make
freeze` applies `eco/freeze.patch` to a copy of the RTL, the model, the
cases and the testbench in `build/freeze/src`, synthesizes it, carries the
cones of the 388 changed and 18 new registers into 1.0's `final.odb`,
removes the 782 gates that lose their last load, stitches the new scan
flip-flops into their chains, routes and repairs with every start cell
held, and writes the ECO's final database, GDS and views in
`build/freeze`. Its sign-off configuration is `signoff/pjc_freeze.toml`
(level name `pjc-freeze`), with the locked limits, a frozen table (ports,
pins, pin order, outline, placement and clock tree, with the new sinks and
the removed gates named) and its own targets.

The release run, R11, ran `make signoff SIGNOFF_ARGS=--record` in a fresh
clone of commit fde82f9 with an empty build folder: release 1.0 from
synthesis to its sign-off, own checks and records, then the ECO to its
sign-off, own checks and record. Release 1.0 came out equal to R10, its
final DEF line for line, and both sign-off runs ended in SIGNOFF PASS.
`signoff run --release` then passed on both configurations on the same
build, each with its figures within the record (16 of 16). Release 1.1 is the commit that first carries this section. Its RTL,
patch, constraints, flow scripts, tool part for the layout and sign-off
configurations are those of fde82f9; the commits between add the
internal-signal checks on the patched copy to the make files and CI
(30acb33) and the records and documents. The repository carries no tag for
it. The ECO's record is
`runs/release_1_1.rst`, and `runs/signoff.csv` holds the figures of both
configurations from R11.

All figures below come from R11 at commit fde82f9.

| Target | Limit | Result (R11, ECO) |
|---|---|---|
| cells_added | at most 1,500 (from the patch's estimate) | 1,277 |
| cells_removed | at most 782 | 782 |
| cells_moved | 0 | 0 |
| nets_rerouted | at most 4,000 | 2,929 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the named exceptions | passed; 782 removed gates and 18 new sinks excepted |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | setup +17.7 ps (sign-off) |
| Hold at SS and FF | met | +26.3 ps at SS, +9.6 ps at FF (sign-off) |
| Modes and corners | `func`, `shift`, `capture` at SS and FF | slack 69 of 69 items passed |
| Equivalence | routed netlist equal to the patched RTL | sign-off's equiv and rtl passed; the equivalence checker proves the ECO's routed netlist equal to the patched RTL with `scan_en` at 0 in CI (`make equiv-freeze`) |
| Outline | die at most 17,053.4 um2 (goal) | 184.680 x 92.340 um, unchanged |
| SLVT share | at most 25% | 10.8%, 6,475 of 59,759 cells (own check) |
| Static IR drop | 2.5% a rail | VDD 1.41% (9.86 mV), VSS 1.41% (9.89 mV) |
| Idle power | at most 15% of full | 3.4% (own check) |
| Partial power | at most 75% of full | 51.8% with one engine of four, 69.0% with two of four (own check) |
| Full-load standard-cell power | | 60.8 mW at TT (own check); 84.4 mW with the SRAM figures, an estimate |
| Scan | every chain shifts | 16 of 16 chains matched with their new lengths and parities (own check) |

Closed in release 1.1:

- The change in the specification and the interface description, reviewed
  before the RTL (findings F1 to F7, each with its covering test or run).
- The model and the bench first: the patched model and two freeze cases,
  bit-exact; the bench's freeze run (freeze and release under full load,
  a and g read back while frozen and moving again after, TONE_FREQ and
  TONE_GAIN writes while frozen, a tone enabled by the CTRL write that
  sets FREEZE), each reset alone while frozen in the reset runs, and an
  access in the first cycle after each reset ends. Mutants (30 of 30, 18
  of 20 in control) and coverage (100% of lines, 99.5% of branches) on the
  patched copy.
- The ECO stage from 1.0's final database, within its targets, signed off
  with SIGNOFF PASS, and the own checks on its layout.
- Control mutants 96 and 103: the project's internal-signal checks assert
  the engines' clock-gate window and the core's copy of the request in
  every bench run, and kill both, on release 1.0's RTL (`make
  internal_mutants`) and on the patched copy (`make freeze-internal`).

Open, with reasons:

- The sign-off's mutants check still lists 96 and 103 as survivors, on both
  configurations. Its bench may not reach inside the design (a
  hierarchical reference or a `bind` fails its design check) and its
  mutants run a flattened copy, so the internal-signal checks that kill
  them are the project's own and run outside it.
- The freeze case hides which slot takes a write to a frozen tone and which
  frame takes the FREEZE clear, so that the comparison stays bit-exact
  without knowing the crossing's exact delay; the setting of FREEZE is
  pinned to its frame by a second case.
- The ECO's power runs of R11 played release 1.0's cases with FREEZE at 0.
  Full load with FREEZE set was measured later, in R12 on the same layout:
  61.1 mW, 100.5% of full load.
- Everything that stays open for release 1.0 below stays open for 1.1.

## Release 1.0

Release 1.0 is the signed-off `pjc` macro with its hand-off views: GDS,
LEF, the routed netlist, Liberty at SS and FF, SPEF and the SDC of every
mode, described for the integrating level in `doc/integration.rst`. The
release run, R10, ran `make signoff SIGNOFF_ARGS=--record` in a fresh clone
of commit cbe9591 with an empty build folder: synthesis to GDS, the views,
the whole sign-off run with the lock compared, the project's own checks and
the hold and clock-tree records. It ended in SIGNOFF PASS, and
`signoff run signoff/pjc.toml --release` on the same build passed too, with
the record check. Release 1.0 is commit 1ca7470, the first to carry this
section, and its release run's commit is cbe9591; the two hold the same RTL,
constraints, flow, scripts, tool part, Makefile and sign-off configuration
(only `README.md`, `doc/` and `runs/` differ). The repository carries no
tag for it. The records are `runs/release_1_0.rst` (the
report's lines), `runs/hold_repair.rst` and `runs/clock_tree.rst`, and
`runs/signoff.csv` holds R10's figures.

All figures below come from R10 at commit cbe9591.

| Target | Limit | Result (R10) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | setup +18.3 ps (sign-off) |
| Hold at SS and FF | met | +26.3 ps at SS, +9.5 ps at FF (sign-off) |
| Modes and corners | `func`, `shift`, `capture` at SS and FF | slack 69 of 69 items passed |
| Throughput | 1 word a cycle | 1.0 (`bench_words_per_cycle`) |
| Outline | 2:1, 63% at the floorplan; die at most 17,053.4 um2 (goal) | 184.680 x 92.340 um, 17,053.35 um2, 62.8% at the floorplan |
| SLVT share | at most 25% | 10.9%, 6,481 of 59,264 cells (own check) |
| Cells | about 85,000 planned; lock 110,000 | 55,244 synthesized, 59,264 after routing (four engines, the most accepted) |
| Router DRC | clean | 0 markers |
| Deck DRC | clean | 0 violations of 258 rules, on 38 of the die's 190 windows (sign-off's sample); 28,105 markers in 14 rules that stock blocks break too are not judged |
| LVS | clean | passed: 0 shorts, 0 of 67,573 nets open, 0 of 424 ports unlabelled (metal traced to the cells' pins; the kit has no LVS deck, so no device was extracted) |
| Static IR drop | 2.5% a rail | VDD 1.41% (9.86 mV), VSS 1.41% (9.89 mV) |
| Idle power | at most 15% of full | 3.4% (own check) |
| Partial power | at most 75% of full | 51.9% with one engine of four, 69.1% with two of four (own check) |
| Full-load standard-cell power | | 60.5 mW at TT (own check); 84.1 mW with the SRAM figures, an estimate |

The power figures are the project's own check on the routed netlist, at
TT, over each bench run's case window (2,055.7 ns at full, partial and half
load, 696.3 ns at idle). Sign-off's own power figure (52.7 mW) comes
from the whole workload run, with the SRAMs at the specification's figures,
and is an estimate.

Closed:

- RTL at full size with its bench (12 runs), mutants and coverage (100% of
  lines, 99.5% of branches), frozen at d60b47d.
- The layout from synthesis to GDS under the frozen outline, with the
  outline goal met, and every hand-off view built and listed.
- The whole sign-off run (R10, SIGNOFF PASS) and the release bars.
- The own checks on R10's layout: SLVT share, utilization, power at four
  loads, scan shift through all 16 chains, four-state reset.
- Hold repair by class, taken to its causes: 1,207 hold buffers against
  R7's 5,422 (`runs/hold_repair.rst`); the clock trees' levels, insertion
  delay and skew (`runs/clock_tree.rst`).
- Equivalence of the flow's last netlist with the RTL, in CI.

Open, with reasons:

- Two control mutants survive the sign-off's mutants check, with no effect
  at the ports: 96 (the core's copy of the fabric's request under an
  inverted condition, while the fabric's request registers hold still) and
  103 (an engine's drain counter loaded with 24 in place of 16, which costs
  only power). No port-level test can see them; the project's
  internal-signal checks, added for release 1.1, kill both.
- The requirements' partial load of one engine of three is bounded by the
  one-of-four and two-of-four runs, not measured, since the design has four
  engines.
- The cell count: the requirements' 85,000 is an estimate. Four engines,
  the most that the requirements accept, give about 55,000 synthesized
  cells; the design is neither padded nor cut, and the lock's 110,000 is
  twice the synthesized count.
- The SRAM power (1.2 mW a bank, 1.6 mW a regfile) and every figure that
  rests on the SRAMs' typical-only views are estimates.
- `signoff/pending`: no row for `pjc`, `pjc-freeze` or `pjc3`; no sign-off item of theirs is open (its one row is the speed grade's, release 1.3).

## RTL freeze

The RTL is frozen at commit d60b47d. The outline that 63% starting
utilization gives from its synthesis is a die of 184.680 x 92.340 um
(17,053.4 um2, 2:1, long side east-west) around a core of 182.520 x
90.180 um (16,459.7 um2, 334 rows of 3,380 sites), with 62.8% utilization at the
floorplan (the floorplan of R10 at commit cbe9591, the same as at the
freeze). From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Building

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator
and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, then five lines side by side at four threads each: `pjc` (the bench through sign-off, the internal-signal checks, the same on release 1.1's patched copy, the layout through the routed repair, the floorplan rules, the early constraint checks, equivalence, and the freeze ECO through routing with its equivalence), `pjc3` (the same from its own sources), `pjc3_56g` (its bench on the locked files, the layout through the routed repair, the early constraint checks, equivalence, its internal-signal checks at 640 ps), `pjc3_lp` (its bench with mutants and coverage, its internal-signal checks with the mutants of the held slots, the layout through the routed repair, the early constraint checks, equivalence) and the drop-in floorplan checks of `pjc3_56g` and `pjc3_lp` against `pjc3`'s placed layout |
| `make final gds views` | release 1.0's layout to GDS, and the hand-off views of all five levels (GDS, LEF, netlist, SS and FF Liberty, SPEF, the SDC of each mode) in `build/pjc/views`, `build/freeze/views`, `build/pjc3/views`, `build/pjc3_56g/views` and `build/pjc3_lp/views` (the revision's under the macro's name `pjc3`); fails if a view is missing or empty |
| `make pjc3-source`, `make pjc3-gds`, `make pjc3-TARGET` | release 1.2: the derived sources of `pjc3` in `build/pjc3/src`, its layout to GDS, or any other target of the Makefile for `pjc3` (`pjc3-checks`, `pjc3-records`, `pjc3-views`, `pjc3-internal`) |
| `make pjc3_56g-source`, `make pjc3_56g-gds`, `make pjc3_56g-TARGET`, `make pjc3_56g-dropin` | release 1.3: the same for the speed grade in `build/pjc3_56g`, and its drop-in checks against `pjc3`'s built layout, views and clock-tree record (outline, pins, pin order, LEF abstract, clock arrival) |
| `make pjc3_lp-source`, `make pjc3_lp-gds`, `make pjc3_lp-TARGET`, `make pjc3_lp-internal`, `make pjc3_lp-dropin` | release 1.4: the same for the power revision in `build/pjc3_lp`; its internal-signal checks with the checker of held slots and its eight mutants; its drop-in checks against `pjc3`'s built layout, views, clock-tree record and power loads (clock arrival, outline, pins, pin order, LEF abstract, the power targets) |
| `make freeze` | release 1.1: the patched copy, its synthesis, the ECO on 1.0's final database, its final stage and GDS in `build/freeze` |
| `make signoff` | the release run in five lines side by side, the sign-off runs taking turns: release 1.0's whole sign-off run, own checks and records, then the ECO's (`freeze-checks`, `freeze-records`, `freeze-internal`); `pjc3`'s; `pjc3_56g`'s and `pjc3_lp`'s once `pjc3`'s layout stands, each with its internal-signal checks; then the drop-in checks of both |
| `make internal_checks`, `make internal_mutants`, `make freeze-internal` | the bench with internal-signal checks on the RTL and on the two mutants that they kill; the same on release 1.1's patched copy |
| `make checks` | the own checks alone, on `build/pjc` |
| `make records` | the hold record by class and the clock-tree record, in `build/pjc/reports` |
| `make paths` | the worst setup paths by class at SS for the placed and final layouts (`make pjc3-paths`, `make pjc3_56g-paths` for the other levels) |
| `make counts` | the first synthesis for one to four engines |

`build/` may be a link to a larger disk. The tool-specific parts of the flow
are in `tools/`.
