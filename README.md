# Ventspils-PJC

Ventspils-PJC is the periodic-jitter canceller of one 53.125 Gb/s PAM4
receive lane. It sits between the lane's ADC and its equalizer: a
third-order comb decimates the CDR's phase-detector error, 32 resonator
tones in four engines predict the periodic part of the phase, and a
four-tap polyphase interpolator resamples every 18-sample ADC word at the
predicted phase. The predicted phase also goes back to the CDR. The block is
one flat ASAP7 macro, level `pjc`, with a 1.476 GHz core clock (678 ps)
and a 400 MHz AHB-Lite register port, 15 SRAMs (nine 64x28 coefficient
banks and eight 32x46 regfiles) and full scan.

![Routed layout of pjc](runs/pjc_final.png)

The design is described in `doc/spec.rst` (the plan, with floorplan and
clocking), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (the review's findings). Runs and their records are
in `runs/`.

## Targets and results

Layout figures are from run R5 of the runs table, at commit 4d81700.
Sign-off figures marked R4 are from the first whole sign-off run, on the
layout of run R3 (commit 506a7ef).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 678 ps | setup +10.4 ps (flow, extracted) | R5 |
| Hold at SS and FF | met | +9.1 ps at FF (flow, extracted) | R5 |
| Setup and hold, every mode and corner | met | +15.5 ps, +8.2 ps, 69 of 69 items | R4, sign-off |
| Throughput | 1 word a cycle | 1.0 (`bench_words_per_cycle`) | R4, sign-off |
| Outline | 2:1, 63% at the floorplan | 183.600 x 91.800 um, 63.2% | R5 |
| SLVT share | at most 25% | 10.4% | R5 |
| Cells | about 85,000 | 63,231 after routing (four engines, the most accepted) | R5 |
| Router DRC | none | 0 | R5 |
| Static IR drop | 2.5% a rail | passed | R4, sign-off |
| Idle power | at most 15% of full | 3.5% | own check on R3 |
| Partial power | at most 75% of full | 50.7% (one engine of four) | own check on R3 |
| Full-load standard-cell power | | 64.2 mW at TT | own check on R3 |

## Status

Closed: the RTL at full size passes its twelve bench runs; the flow reaches
GDS with no router DRC violation and positive setup and hold at SS and FF;
equivalence of the last netlist with the RTL is proved; the own checks
(SLVT share, utilization, power at three loads, scan shift through 16
chains, four-state reset) pass on the routed netlist.

Open: the design is not signed off. The first whole sign-off run (R4)
failed on structure, crossings, DRC (rule V0.M1.AUX.3), rtl, mutants and
record; the fixes are in and the next whole run is pending. The items that
stay open are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit d60b47d. The outline that 63% starting
utilization gives from its synthesis is a die of 184.680 x 92.340 um
(17,053.4 um2, 2:1, long side east-west) around a core of 182.520 x
90.180 um (16,459.7 um2, 334 rows of 3,380 sites), with 62.8% utilization at the
floorplan. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Building

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, together with the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator
and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench through sign-off, the layout through the routed ECO, the floorplan rules, the early constraint checks and equivalence |
| `make final gds views` | the layout to GDS and the hand-off views (GDS, LEF, netlist, SS and FF Liberty, SPEF, SDC) in `build/pjc/views` |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make checks` | the own checks alone, on `build/pjc` |
| `make counts` | the first synthesis for one to four engines |

`build/` may be a link to a larger disk. The tool-specific parts of the flow
are in `tools/`.
