# Serpens-CSI

Serpens-CSI is the Type II CSI port-selection and coefficient quantization
engine of an NR handset modem. For each CSI report it takes the CSI-RS channel
estimates of up to 32 ports, picks the group of four ports a polarization with
the most wideband energy, builds the 8x8 covariance of that group for each of
up to 19 subbands, finds one or two eigenvectors per subband by power
iteration, and packs the quantized PMI fields for the UCI encoder. It is one
flat ASAP7 block at 1351.68 MHz (739.82 ps) with 14 SRAM macros and four
complex MAC lanes.

![routed layout](doc/images/routed.png)

**Status: not signed off.** No whole sign-off run has been made yet. Partial
runs on the routed layout pass every check they judge but `rtl`, which stands
in `signoff/pending` with its figure, and `goals`, which needs the bench run in
the same run. Setup and hold are met at SS, TT and FF in
both modes.

## Targets and results

Figures name the run that gave them. "CI run a1a1409" is a landing run of
`.ci/run` on a clean checkout of commit a1a1409 (c948f1b: its layout checks
alone, after the grid change); "sign-off run full1" is
`signoff run --only` on the routed layout of that RTL; the runs and report
excerpts are in `runs/signoff-01-first-full.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 739.82 ps | setup +23.7 ps (func, routed, SS); +25.9 ps after placement (a1a1409) | CI run c948f1b |
| hold | 8 ps uncertainty, SS and FF | +6.3 ps (func and shift, routed, FF) | CI run c948f1b |
| scan shift | 100 MHz, 16 chains | 16 chains, one clock each; shift setup +4.2 ns, hold +8.8 ps | CI run a1a1409 |
| full report, 32 ports, 19 subbands, rank 2, 8 iterations | 20,000 cycles at 4 lanes | 16,099 cycles (`FIGURE report_cycles`) | bench `workload`, CI run a1a1409 |
| iteration latency | 22 cycles at 4 lanes | 21 cycles | own check, CI run a1a1409 |
| accumulator path group | slack at least 0 at SS, one register stage | +21.8 ps routed; lane loops one stage | own checks, CI run a1a1409 |
| size | about 80,000 placed cells | 104,504 synthesized, 118,071 placed and routed (LANES = 4) | CI run a1a1409; sign-off layout run |
| SLVT share | at most 32% | 10.6% of cells | own check, CI run a1a1409 |
| outline | 1.5:1, long side south, 62% | 302.83 x 201.96 um; 61.96% after the scan swap, 63.20% placed | floorplan check, CI run a1a1409 |
| static IR drop | at most 3% a rail | 0.91% (6.4 mV), an estimate | sign-off run full1 |
| power | (workload) | 115.5 mW, 77.5 mW of it SRAM (estimate) | sign-off run full1 |
| router violations, DRC, LVS | none | 0 router violations; DRC pass on 131 of 651 windows; LVS pass | CI run a1a1409; sign-off run decks2 |
| bench, mutants | all runs pass; 26 of 30 and 14 of 20 | 10 runs pass; 27 of 30 and 17 of 20 | CI run a1a1409 |
| coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | `runs/bench-01-mutants.rst` |

At 8 lanes, the same RTL takes 10,673 cycles for a full report (limit
12,000) and 13 cycles an iteration (limit 14); the first synthesis at 8 lanes
gave 140,028 cells, which is why 4 lanes were chosen (`runs/synth-07-lanes.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file; `serpens_pkg.sv` sets `LANES` |
| `tb/` | the self-checking top-level testbench (ten runs, `+test=NAME`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, the project's own checks |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout flow: floorplan, pins, power grid, scan, placement, clock tree, routing, GDS |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | tool layer: make include, synthesis script, run scripts, versions |
| `scripts/` | SLVT share, accumulator-loop trace, landing checks |

## Building and checking

The tools needed are the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout and the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

    make                 # synthesis through detailed placement, picture, floorplan check
    make route final gds # clock tree, routing, final netlist and parasitics, GDS
    make ci              # the landing checks (the test command; .ci/run calls it)

`make ci` runs the model's self-test, `signoff run --only lock,design,bench,mutants`,
the flow at full size, `signoff run --early` on the placed DEF, the floorplan
check, the SLVT share, the four-state reset check, the iteration-latency check
and the accumulator-loop trace. It prints one line per check and
`N passed, N failed`.

Figures that rest on the SRAM macros use their abstract views, which have a
typical timing corner only, so they are estimates.
