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

![Routed layout of pjc, run R7](runs/pjc_final.png)

The design is described in `doc/spec.rst` (the plan, with floorplan and
clocking), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (the review's findings), and the notes for the
level that integrates the macro are in `doc/integration.rst`. Runs and
their records are in `runs/`.

## Targets and results

The design is signed off: `make signoff` in a clean checkout of commit
7ed4900 (run R7) rebuilt the design to GDS and its views, and the whole
sign-off run ended in SIGNOFF PASS in every mode at every corner, with all
the project's own checks passing. The release bars (`--release`) passed on
the same build, the record check included.
All figures below come from R7 (flow and sign-off), whose layout equals
that of R6.

| Target | Limit | Result |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 678 ps | setup +19.1 ps (sign-off), +14.3 ps (flow) |
| Hold at SS and FF | met | +8.2 ps (sign-off), +8.8 ps at FF (flow) |
| Modes and corners | `func`, `shift`, `capture` at SS and FF | slack 69 of 69 items |
| Throughput | 1 word a cycle | 1.0 (`bench_words_per_cycle`) |
| Outline | 2:1, 63% at the floorplan | 184.680 x 92.340 um, 62.8% |
| SLVT share | at most 25% | 12.1% (7,658 of 63,510 cells) |
| Cells | about 85,000 | 63,510 after routing (four engines, the most accepted) |
| Router DRC, deck DRC, LVS | clean | 0, passed, passed |
| Static IR drop | 2.5% a rail | passed |
| Idle power | at most 15% of full | 3.2% (own check) |
| Partial power | at most 75% of full | 51.3% with one engine of four, 68.8% with two of four (own check) |
| Full-load standard-cell power | | 62.6 mW at TT (own check); 86.2 mW with the SRAM figures, an estimate |

The power figures are the project's own check on the routed netlist over
the bench's case window. Sign-off's own power figure (53.0 mW) comes from
the whole workload run, SRAMs included as estimates.

## Status

Closed: RTL at full size with its bench, mutants and coverage (100% of
lines, 99.5% of branches); the layout from synthesis to GDS and the
hand-off views; the whole sign-off run (R7, SIGNOFF PASS); the own checks
for SLVT share, utilization, power at three loads, scan shift through all
16 chains and four-state reset, all passing on R7's layout; equivalence of
the flow's last netlist with the RTL in CI.

Open: no item of the sign-off command, so there is no pending list.
Weaknesses that stay are listed in the run records: two control mutants survive with
no effect at the ports (`runs/release_signoff.rst`), the requirements'
partial load of one engine of three is bounded by runs with one and two
engines of four rather than measured, the design holds 63,510 cells against the planned 85,000 (four
engines is the largest count the requirements accept), and the SRAM power
figures are estimates.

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
