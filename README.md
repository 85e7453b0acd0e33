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

**Status: SIGNOFF PASS.** One complete run of the sign-off command on the
routed layout of commit bdfe617 gave `SIGNOFF PASS` (28 checks passed, the
rest not applicable), with nothing pending, and every own check passes on the
same layout. `make signoff` on a fresh clone of commit 802b10e rebuilt it
from the netlist up with identical figures and gave the same verdict, with 9
own checks passed (91 minutes). The RTL is proposed for freeze (below).

## Targets and results

Figures name the run that gave them. "Sign-off run whole3" is one complete
`signoff run --record` on the routed layout of commit bdfe617, built with
`make final gds FLOW_DIR=build/flow3`; its report excerpts are in
`runs/signoff-02-whole.rst` and its figures in `runs/signoff.csv`. "Own
checks" are the project's scripts on the same layout (`runs/checks-01-own.rst`),
and "CI run 689389c" is a run of `.ci/run` on a clean checkout of that commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 739.82 ps | setup +22.8 ps (func, SS); +152.4 ps at TT, +202.8 ps at FF; flow's own timing +17.3 ps | sign-off run whole3 |
| hold | 8 ps uncertainty, SS and FF | +5.0 ps in func and shift (FF); +14.8 ps at TT, +25.0 ps at SS; flow's own timing +8.8 ps in func and shift | sign-off run whole3 |
| scan shift | 100 MHz, 16 chains | 16 chains, one clock each, all shift a random pattern through (2,412 cycles, 0 broken) | own checks |
| full report, 32 ports, 19 subbands, rank 2, 8 iterations | 20,000 cycles at 4 lanes | 16,099 cycles (`FIGURE report_cycles`), margin 3,901 | sign-off run whole3 (`goals`) |
| iteration latency | 22 cycles at 4 lanes | 21 cycles | own checks |
| accumulator path group | slack at least 0 at SS, one register stage | +42.4 ps routed (flow's timing); lane loops one stage | own checks |
| clock tree | skew and insertion measured at each corner | `clk` 262.1 ps mean insertion and 22.4 ps skew at SS, 201.6 and 21.2 at TT, 168.5 and 22.5 at FF; clock-path slew 56.9 ps at TT (bound 60) | own checks (`check-clocks`) |
| size | about 80,000 placed cells | 104,226 synthesized, 116,783 placed (LANES = 4) | sign-off run whole3 |
| SLVT share | at most 32% | 9.3% of cells | own checks |
| outline | 1.5:1, long side south, 62% | 302.832 x 201.96 um; 61.84% after the scan swap, 62.84% placed | own checks (floorplan) |
| static IR drop | at most 3% a rail | 0.69% (4.8 mV), an estimate | sign-off run whole3 |
| power | (workload) | 114.7 mW on the workload, 77.5 mW of it SRAM, 2.1 mW leakage at TT (estimate) | sign-off run whole3 |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 violations on 131 of the die's 651 windows; LVS pass | sign-off run whole3 |
| equivalence | final netlist equal to the RTL, scan held off | proved (two steps, 40 s) | own checks (`check-equiv`) |
| bench, mutants | all runs pass; 26 of 30 and 14 of 20 | 10 runs pass; 27 of 30 and 17 of 20 | sign-off run whole3 |
| coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | sign-off run whole3 |
| landing checks | `.ci/run` passes within 180 minutes | 13 passed, 0 failed, 77 minutes | CI run 689389c |

At 8 lanes, the same RTL takes 10,673 cycles for a full report (limit
12,000) and 13 cycles an iteration (limit 14); the first synthesis at 8 lanes
gave 140,028 cells, which is why 4 lanes were chosen (`runs/synth-07-lanes.rst`).
The design is above the planned 80,000 placed cells at every lane count.

## Sign-off

`make signoff` builds every stage from the netlist to GDS, runs the sign-off
command on all of it, then the project's own checks, and prints both verdicts.
It passes only on `SIGNOFF PASS` with no failed own check. Items that fail and
are accepted for now stand in `signoff/pending` with their figure and cause.
The list is empty: nothing is pending.

The own checks cover what the command does not measure: the scan shift through
every chain, the four-state reset simulation, the equivalence proof, the
iteration latency, the accumulator-loop trace with its path group's slack, the
SLVT share, the floorplan (utilization, pin sides and order, chains), and the
clock tree's insertion delay, skew and clock-path slew at every corner and mode.

Known weak points:

* Two reads in the eigen engine can index past the end of their arrays, and
  the RTL then reads an unknown value. `cov_rd[read_bank]` never does in
  operation (the bank select takes 0 to 2 only). `start_row[subband]` does if
  software writes `SUBBANDS` as 0 or above 19: the hardware does not check CFG against
  the ranges of the register map, and the interface leaves such values
  undefined. The equivalence proof lets both reads take any value.
* Three mutants survive the benches, two of them in the normalizer's window
  at a leading one of 4, which no reaching input was found for
  (`runs/bench-01-mutants.rst`).
* SRAM timing, power and IR drop rest on the macros' typical-only abstract
  views, so they are estimates. DRC runs on a sample of the die's windows.
* Clock-path slew at TT is 56.9 ps against the 60 ps bound.

## RTL freeze

The RTL is proposed for freeze at commit bdfe617 ("Eigen engine: Dr adder
tree sized by the lane count"). The outline below is what 62% utilization of
the core gives from the area after the scan swap, with taps and macros, at
1.5:1 with the long side south, inside a 2.16 um core margin. `DIE_SIZE` in
`flow/config.mk` holds it from now on, and the floorplan no longer sizes the
die from the netlist.

| figure | value |
|---|---|
| width | 302.832 um |
| height | 201.960 um |
| die_area_um2 | 61,160 |
| core | 298.512 x 197.640 um (58,998 um2) |

The area that set it was 16,285 um2 of cells and taps and 20,269 um2 of
macros after the scan swap, 61.96% of the core, on the netlist of commit
21000a2, one RTL change before the freeze commit (run flow-09 in
`runs/runs.csv`). The frozen RTL has 108 registers fewer and fills the same
core to 61.84% (16,215 um2), within the floorplan check's tolerance of 0.5
points. Sized afresh from the frozen netlist, the floorplan would give
302.292 x 201.960 um (61,051 um2), 0.54 um narrower;
the proposal keeps the outline on which the complete sign-off run passed.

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
| `scripts/` | SLVT share, accumulator-loop trace, scan chain table, clock summary, landing checks |

## Building and checking

The tools needed are the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout and the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

    make                 # synthesis through detailed placement, picture, floorplan check
    make route final gds # clock tree, routing, final netlist and parasitics, GDS
    make ci              # the landing checks (the test command; .ci/run calls it)

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,mutants,coverage`, the flow at full size through detailed
routing and GDS, `signoff run --early` on the placed DEF, and the own checks:
floorplan, routing (router violations and slack not listed as pending), clock
tree, scan shift, equivalence of the final netlist with the RTL, SLVT share,
four-state reset, iteration latency and accumulator loops. It prints one line
per check and `N passed, N failed`.

    make signoff         # everything to GDS, the whole sign-off and the own checks (outside CI)

Figures that rest on the SRAM macros use their abstract views, which have a
typical timing corner only, so they are estimates.
