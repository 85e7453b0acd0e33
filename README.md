# Serpens-CSI

Serpens-CSI is the Type II CSI port-selection and coefficient quantization
engine of an NR handset modem. For each CSI report it takes the CSI-RS channel
estimates of up to 32 ports, picks the group of four ports a polarization with
the most wideband energy, builds the 8x8 covariance of that group for each of
up to 19 subbands, finds one or two eigenvectors per subband by power
iteration, and packs the quantized PMI fields for the UCI encoder. It is one
flat ASAP7 block at 1351.68 MHz (739.82 ps) with 14 SRAM macros and four
complex MAC lanes.

![placed layout, cells coloured by unit](doc/images/placed.png)

The picture shows the layout of release 1.2 (run flow-16) with its cells
coloured by RTL unit, the SRAMs named and the spare-cell clusters in black
(`make unit-picture`). The routed layout is in `doc/images/routed.png`, the
floorplan in `doc/images/floorplan.png`, and the physical design in
`doc/physical_design.rst`.

**Release 1.2: power recovery on new base layers, signed off.** Release
1.2 is commit 8c5ca95. It keeps the function of release 1.1 exactly, on the
same outline, pins, pin order, macro placement and power grid, and cuts the
power on the workload from 114.6 to 76.7 mW at TT. Each SRAM now has a clock gate of its own and is
clocked only in its access cycles, 44 register groups with a load enable have
gates of their own, the scan chains are stitched anew after the clock tree,
and hold is repaired with delay cells, from 10,854 hold buffers to 1,471.
Both SDCs limit the clock-path slew to 50 ps, which the tree meets at every
corner. The power split of release 1.0 that set the 83.5 mW target is in
`runs/power-01.rst`, the layout in `runs/flow-16-release-1-2.rst`, and what
changes for the chip in `doc/integration.rst`, section "Release 1.2".
`make release` on a fresh clone of 8c5ca95 (release run rel4,
`runs/release-03.rst`) gave `SIGNOFF PASS` under the release bars with every
goal met and every own check passing.

## Releases

| release | commit | what it changed | rebuild from a clean checkout of its commit |
|---|---|---|---|
| 1.0 | 6d8a3b4 | first release | `make release` |
| 1.1 | 9b3c2c2 | metal-only change of 1.0: `ID` reads 0x53430101, `STATUS` bit 1 reads `irq` (8 spare gates, 23 nets on M2 to M4) | `make release` (builds 1.0, makes the change on its routed database, signs off both) |
| 1.2 | 8c5ca95 | full layout: per-macro SRAM clock gates, register-group clock gates, scan re-stitched after the tree, delay-cell hold repair, clock-path slew limit | `make release` |

Releases 1.0, 1.1 and 1.2 were signed off by release runs rel2, rel3 and
rel4 (`runs/release-01.rst`, `runs/release-02.rst`, `runs/release-03.rst`).
The metal-only scripts of 1.1 stay in its commit: a later metal-only change
of 1.2 would start from them.

Chip integration takes the LEF abstract and the Liberty models at SS, TT and
FF from `views/`, the rest of the views (GDS, netlist, SPEF, SDC, pin orders,
manifest) from `make views`, and reads `doc/integration.rst`. Closed: timing
at every corner and mode, DRC on the sampled windows, LVS, IR drop, the
power, area and hold goals, the views, the bench, coverage and mutants above
their bars. Open: the weak points listed below, among them the estimates that rest on
the SRAMs' typical-only views.

## Targets and results

Figures name the run that gave them. "Sign-off run rec12" is `make signoff
SIGNOFF_ARGS=--record` on layout flow-16 (release 1.2), whose figures stand
in `runs/signoff.csv`; release run rel4, the `make release` of 1.2 on a
fresh clone, rebuilt the same layout and gave the same figures
(`runs/release-03.rst`).
Release 1.0's and 1.1's figures are from release run rel3, which rebuilt
both. "Own checks" are the project's scripts on the same layout, run by the
same `make signoff`.

| target | specification | release 1.0 | release 1.1 | release 1.2 | run |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 739.82 ps | setup +36.8 ps in func at SS; +159.7 at TT, +213.7 at FF | the same | +16.5 ps at SS, +136.4 at TT, +186.0 at FF | rel3; rec12 |
| hold | 8 ps uncertainty; the block keeps +10 ps for the chip | +13.6 ps at FF in func and shift | the same | +11.1 ps at FF in func and shift; +18.8 at TT, +33.1 at SS | rel3; rec12 (`goals`) |
| shift mode | 100 MHz | setup +4,255.1 ps at SS | the same | setup +4,196.3 ps at SS | rel3; rec12 |
| power on the workload, TT (estimate) | 1.2: at most 83.5 mW (`runs/power-01.rst`) | 114.6 mW (SRAM 77.5, sequential 16.3, clock 6.6, combinational 14.3) | the same | 76.7 mW (SRAM 49.2, sequential 11.2, clock 5.3, combinational 11.0) | rel3; rec12 (`goals`) |
| cell area | 1.2: at most 1.0's 17,780.9 um2 | 17,780.9 um2 | the same cells | 16,026.8 um2 | rel3; rec12 (`goals`) |
| hold buffers | 1.2: at most half of 1.0's, 5,427 | 10,854 (9,750 on scan links) | the same | 1,471 (403 scan, 70 SRAM, 996 functional, 2 mixed) | own checks (`check-hold-buffers`) |
| clock-path slew | 50 ps at every pin of the tree (1.2: in both SDCs, every corner) | 45.3 ps at TT, 51.7 at SS, 42.4 at FF | the same tree | 41.8 ps at SS, 34.6 at TT, 32.3 at FF, both modes | own checks (`check-clocks`) |
| clock tree | skew at most 60 ps; port registers within 5% of the period | `clk` insertion 332.6 / 214.5 ps mean at SS / FF, skew 22.6 ps | the same | insertion 389.7 / 249.6 ps, skew 31.4 ps; port registers within 12.4 ps | own checks |
| SRAM clocking | 1.2: a macro clocked exactly in its access cycles | clocked with its unit (52% of the cycles for the estimate banks) | the same | 18,012 accesses on the workload, as many macro clock edges, no pin moving with ce low | own checks (`check-gate-idle`) |
| clock gating | gates closed when their units are idle, open in reset | 11 unit gates, each closed 8 cycles after its last phase | the same | 69 gates probed (11 unit, 44 group, 14 macro): none passes an edge while the core is idle, every unit and group gate open in reset | own checks (`check-gate-idle`) |
| scan shift | 100 MHz, 16 chains | 16 chains shift a random pattern through | the same | 16 chains, re-stitched by clock leaf, shift a random pattern through | own checks |
| full report, 32 ports, 19 subbands, rank 2, 8 iterations | 20,000 cycles at 4 lanes | 16,099 cycles | the same | 16,099 cycles | rec12 |
| iteration latency | 22 cycles at 4 lanes | 21 cycles | the same | 21 cycles | own checks |
| accumulator path group | slack at least 0 at SS, one register stage | +71.6 ps; lane loops one stage | the same | +35.0 ps; lane loops one stage | own checks |
| size | about 104,000 synthesized cells (planned 80,000 placed) | 104,070 synthesized, 124,940 placed | the same | 91,346 synthesized, 101,323 placed | rec12 |
| SLVT share | at most 32% | 10.5% of cells | the same | 12.3% | own checks |
| outline, utilization | 1.5:1, 62% at freeze; die_area_um2 at most 61,160 | 61,160 um2; 61.84% after the swap, 63.18% placed | the same | the same outline; 60.27% after the swap, 61.44% placed, 61.9% by sign-off | own checks, rec12 |
| static IR drop | at most 3% a rail | 0.79% (5.6 mV), an estimate | the same | 0.96% (6.7 mV) | rec12 |
| router violations, DRC, LVS | none | 0; DRC 0 on the sampled windows; LVS pass | the same | 0; DRC 0 on the sampled windows; LVS pass | rec12 |
| equivalence | final netlist equal to the RTL, scan held off | proved | proved against the patched RTL | proved; the merged RTL proved equal to 1.1's patched RTL before any power change | own checks, `runs/runs.csv` equiv-01 |
| hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin orders | built by `make views` | in `views/eco1/` of its commit | LEF equal to 1.0's; Liberty with the deeper tree (integration notes, "Release 1.2"); rebuilt 4 of 4 | rec12 (`rebuilt`), own checks |
| bench, mutants | every run passes; 85% of 30 and 70% of 20 | 11 runs; 29 of 30, 17 of 20 | 12 runs; the same draw | 12 runs pass; 27 of 30 and 16 of 20 in the new draw; every survivor caught by an own check or proved equivalent | rec12, `make prove-survivors` |
| coverage | 90% of lines and branches | 99.4%, 98.6% | 99.4%, 98.6% | 99.6%, 98.9% | rec12 |
| landing checks | `.ci/run` within 40 minutes | | 24 passed, 0 failed, 28 min 0 s (CI run 187b7e7) | 20 passed, 0 failed, 16 min 55 s | CI run 8c5ca95 |

At 8 lanes, the same RTL takes 10,673 cycles for a full report (limit
12,000) and 13 cycles an iteration (limit 14); the first synthesis at 8 lanes
gave 140,028 cells, which is why 4 lanes were chosen (`runs/synth-07-lanes.rst`).

## Sign-off

`make signoff` builds every stage from the RTL to GDS and the views, runs the
sign-off command on `signoff/serpens_csi.toml`, then the project's own
checks, and prints the verdicts. It passes only on `SIGNOFF PASS` with no
failed own check. `make release` does the same under the release bars. The
configuration includes the locked limits and adds the goals of release 1.2:
power at most 83.5 mW, cell area at most 17,780.9 um2, hold at least +10 ps
at FF in both modes. Items that fail and are accepted for now would stand in
`signoff/pending` with their figure and cause. The list is empty: nothing is
pending.

The own checks cover what the command does not measure: the scan shift through
every chain, the four-state reset simulation, the equivalence proof, the
iteration latency, the CFG copy into the core, the clock gates (every gate
shut while the core is idle and open in reset, each SRAM clocked exactly in
its access cycles with its pins still in between), the accumulator-loop trace
with its path group's slack, the SLVT share, the hold-buffer count, the
floorplan (utilization, pin sides and order, chains), the clock tree's
insertion delay, skew and clock-path slew at every pin, corner and mode, and
the hand-off views.

The flow's final timing comes from OpenROAD's extraction and OpenSTA on the
final DEF, as sign-off's does, and equals sign-off's within 1 ps. The router's
own extraction had read hold about 4 ps better at FF (`runs/flow-11-closure.rst`).

Known weak points:

* Two reads in the eigen engine can index past the end of their arrays, and
  the RTL then reads an unknown value, but neither does in operation.
  `cov_rd[read_bank]` has a bank select of 0 to 2 only, and
  `start_row[subband]` would need `SUBBANDS` of 0 or above 19 in the core's
  copy of CFG. That copy is always legal: CFG refuses a write with any illegal
  field (PSLVERR, nothing written), the reset values of CFG and of the copy are
  legal, and the core copies CFG only while it is held (bench run `cfg_copy`
  and `check-cfg-copy`, over APB and core resets swept around the copy). The
  field check reads the write data of the setup phase, so it relies on the
  master holding PWDATA into the access phase, as APB requires. The
  equivalence proof lets both reads take any value.
* The CFG copy needs CFG to stay still for a core cycle on each side of the
  copy, which the 739.82 ps bound on the APB-to-core paths gives. A core
  period above about 3.5 ns, far outside the specification, lets a CFG write
  in during a report.
* Seven mutants of the new draw survive the top-level bench (3 of 30, 4 of
  20). Survivor 16 (the clock of the covariance banks' unit gate stuck) and
  survivor 32 (the linger count stuck, mutant 29 of the 1.0 draw) fail
  `check-gate-idle`; survivor 20 (one start-row bit stuck) fails the cov unit
  bench (`tools/unit_cov.sh`, in the landing checks). Survivors 95
  (`u_quant.wideband_power` without its reset clear), 101 (`u_eigen.dm_ready`
  reset value), 106 (`u_select.picked_valid` stuck at 1) and 109 (an
  estimate bank's macro gate without the unit gate's enable) are proved
  equivalent at their modules' outputs or macro pins by `make
  prove-survivors`, 95 and 109 under properties of the rest of the core that
  the same script proves (`runs/proofs-03-gated.rst`). The proofs hold scan
  off and assume 4 lanes. Mutant 105 of the 1.0 draw is proved equivalent,
  on the RTL before the gates and in its gated form
  (`runs/proofs-02-m105.rst`, `runs/proofs-03-gated.rst`).
* SRAM timing, power and IR drop rest on the macros' typical-only abstract
  views, so they are estimates. The sign-off power run charges the SRAMs'
  address and data pins nothing, and adds the limits' fixed 46 mW for the
  14 macros whatever they do. DRC runs on a sample of the die's windows in
  each run; further seeds of 1.0 are recorded in
  `runs/signoff-03-closure.rst`.
* Releases 1.0 and 1.1 meet the clock-path slew bound at TT only (51.7 ps at
  SS). Release 1.2 meets it at every corner.
* In releases 1.1 and 1.2 the bench's model of the interrupt registers does
  not know a bit while its event's arrival window is open; such `STATUS`
  reads are compared with `irq` in their setup cycle alone. The control unit
  bench checks every `STATUS` read the same way, with a polled-DONE test
  whose reads move across that window.
* The register gates add a stage to the clock of 10,173 register bits, and
  the SRAM gates their repeaters, so `clk` reaches the registers 57 ps later
  at SS than in 1.0, and the setup margin at SS fell from +36.8 to +16.5 ps.
  The chip must balance its tree again (integration notes, "Release 1.2").
* Registers without a reset behind a group gate load during a core reset,
  since every group gate is open in reset. None of these values reaches a
  port before it is written again (bench, reset X-check).
* No spare flops: one with its clock tied would be an unclocked endpoint.
* The design is above the planned 80,000 placed cells at every lane count;
  the limits now plan about 104,000 synthesized cells at four lanes, and
  release 1.2 places 101,323.

## RTL freeze

The RTL was frozen at commit bdfe617 ("Eigen engine: Dr adder tree sized by
the lane count"), with the outline below. One change followed, at commit
5931a3f, for a report: the coverage check spent 900 s in each of its two
simulator builds on the normalizer's window loop, and the window is now
written as an OR over a slice of the sign-extended word, proved equal to the
old one (`runs/flow-11-closure.rst`).

| figure | value |
|---|---|
| width | 302.832 um |
| height | 201.960 um |
| die_area_um2 | 61,160 |
| core | 298.512 x 197.640 um (58,998 um2) |

The outline is what 62% utilization of the core gives from the area after the
scan swap, with taps and macros, at 1.5:1 with the long side south, inside a
2.16 um core margin. The area that set it was 16,285 um2 of cells and taps and
20,269 um2 of macros after the scan swap on the netlist of commit 21000a2 (run
flow-09). Release 1.0 filled the same core to 61.84% after the swap, and release 1.2,
whose register gates removed the enable multiplexers, to 60.27%.
`DIE_SIZE` in `flow/config.mk` holds it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, physical design, interface, integration notes, design review table, pictures |
| `rtl/` | SystemVerilog, one module per file; `serpens_pkg.sv` sets `LANES` |
| `tb/` | the self-checking top-level testbench of release 1.1 (twelve runs, `+test=NAME`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, the project's own checks |
| `constraints/` | one SDC per mode (`func`, `shift`), and the one the timing models are written from |
| `flow/` | layout flow: floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, extraction, GDS, views |
| `views/` | LEF abstract and Liberty models at SS, TT and FF for chip integration, written by `make views` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | tool layer: make include, synthesis script, run scripts, versions |
| `scripts/` | landing checks, views check, pictures, SLVT share, hold-buffer count, power split, clock-gate energy, accumulator-loop trace, scan chain table, clock summary |

## Building and checking

The tools needed are the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout and the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

    make                 # synthesis through detailed placement, picture, floorplan check
    make final gds       # clock tree, routing, final netlist, parasitics and timing, GDS
    make views           # GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders
    make ci              # the landing checks (the test command; .ci/run calls it)
    make signoff         # everything to GDS and views, the whole sign-off and the own checks (outside CI)
    make release         # the same under the release bars
    make prove-survivors # formal proofs of the mutants that the bench leaves alive (outside CI)
    make pictures        # the floorplan figure and the placed picture in doc/images

`make ci` runs its checks side by side in four lanes: the layout flow at full
size through detailed routing and GDS with its checks (early sign-off,
floorplan, routing, clocks, views, scan shift, equivalence, SLVT share, hold
buffers, accumulator loops); the sign-off command's mutants; its coverage; and
the model, the bench, iteration latency, CFG copy, gate-idle, cov unit bench
and four-state reset checks. It
prints one line per check with its time, and `N passed, N failed`.

Figures that rest on the SRAM macros use their abstract views, which have a
typical timing corner only, so they are estimates.
