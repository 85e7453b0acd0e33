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

The picture shows the closing layout (run flow-14) with its cells coloured by
RTL unit, the SRAMs named and the spare-cell clusters in black (`make
unit-picture`). The routed layout is in `doc/images/routed.png`, the floorplan
in `doc/images/floorplan.png`, and the physical design in
`doc/physical_design.rst`.

**Release 1.1: a metal-only change of release 1.0, signed off.** Release 1.1
is commit 9b3c2c2. It changes two APB register fields in the metal layers
alone, with eight spare gates: `ID` reads 0x53430101, whose low byte is the
metal revision (0x00 in 1.0), and `STATUS` bit 1 reads the register that
drives `irq`, so that a driver sees a pending, enabled interrupt in one read
(`doc/interface.rst`). No cell was added, removed, moved or resized; 23 nets
were routed again on M2 to M4, and the base layers, V4 and M5 to M9 are
unchanged (`runs/eco-01.rst`). `make release` on a fresh clone of 9b3c2c2
(release run rel3, `runs/release-02.rst`) rebuilt release 1.0 from the RTL,
made the change on its routed database, and gave `SIGNOFF PASS` under the
release bars for both designs, with every own check passing.

**Release 1.0** is commit 6d8a3b4, signed off under the release bars by
release run rel2 (`runs/release-01.rst`). Its RTL, constraints and flow are
unchanged, `make` still rebuilds its layout exactly, and release run rel3
gave its recorded figures again.

Chip integration takes the LEF abstract and the Liberty models at SS, TT and
FF of release 1.1 from `views/eco1/` (1.0's stay in `views/`), the rest of the
views (GDS, netlist, SPEF, SDC, pin orders, manifest) from `make views`, and
reads `doc/integration.rst`, whose section "Release 1.1" says what changed and
which views differ. Closed: timing at every corner and mode, DRC on the
sampled windows, LVS, IR drop, the views, the bench, coverage and mutants
above their bars, the frozen layers and cells of the change. Open: the weak
points listed below, among them one surviving mutant without a proof and the
estimates that rest on the SRAMs' typical-only views.

## Targets and results

Figures name the run that gave them. "Release run rel3" is the `make
release` of release 1.1 above, which signed off both designs; "release run
rel2" is release 1.0's. Release 1.0's figures of rel3 equal rel2's, and rel2's
equal those of sign-off run whole6, the complete `make signoff
SIGNOFF_ARGS=--record` on the same layout (excerpts in
`runs/signoff-03-closure.rst`). The 1.1 figures were recorded by sign-off runs
eco1-rec1 to eco1-rec3 (`runs/eco-01.rst`). "Own checks" are the project's
scripts on the same layouts, run by the same `make release`. Runs flow-11 to
flow-15 are in `runs/flow-11-closure.rst`. "CI run 187b7e7" is `.ci/run` on a
clean checkout of that commit with an empty HOME.

| target | specification | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 739.82 ps | setup +36.8 ps in func at SS; +159.7 at TT, +213.7 at FF | the same | release run rel3 |
| hold | 8 ps uncertainty; the block keeps +10 ps for the chip | +13.6 ps at FF in func and shift; +24.1 at TT, +38.7 at SS | the same | release run rel3 |
| APB timing | 10 ns, 5 ns port budgets | setup +4,643.6 ps at SS | +4,573.3 ps at SS, through the spare gates | flow's final reports |
| metal-only change | no cell added, removed, moved or resized; M8, M9 kept, aim M5 and above | | 0 cells added, removed, moved or resized; 8 spare gates; 23 nets rerouted on M2 to M4; base layers, V4 and M5 to M9 unchanged (frozen 16 of 16) | release run rel3 (`frozen`, `goals`) |
| scan shift | 100 MHz, 16 chains | 16 chains shift a random pattern through | the same | own checks |
| full report, 32 ports, 19 subbands, rank 2, 8 iterations | 20,000 cycles at 4 lanes | 16,099 cycles (`FIGURE report_cycles`) | the same | release run rel3 |
| iteration latency | 22 cycles at 4 lanes | 21 cycles | the same RTL | own checks |
| accumulator path group | slack at least 0 at SS, one register stage | +71.6 ps routed; lane loops one stage | the same | flow-15, own checks |
| clock tree | skew, insertion and slew at each corner | `clk` insertion 332.4 / 256.4 / 214.5 ps mean and skew 22.6 / 18.3 / 16.6 ps at SS / TT / FF; worst clock-path slew 45.3 ps at TT (bound 50), 51.7 at SS, 42.4 at FF | the same tree | own checks (`check-clocks`, `eco-check-clocks`) |
| size | about 104,000 synthesized cells (planned 80,000 placed) | 104,070 synthesized, 124,940 placed (LANES = 4) | 124,940 placed, the same cells; 103,646 in the synthesis of the patched RTL that equivalence reads | release run rel3 |
| spare cells | about 1% of the cell area | 24 clusters, 1,656 cells, 144.2 um2 (0.86%) | 8 of 1,296 spare gates used, 1,288 left | flow-11, `runs/eco-01.rst` |
| SLVT share | at most 32% | 10.5% of cells | the same cells | own checks |
| outline | 1.5:1, long side south, 62% at freeze; die_area_um2 at most 61,160 | 302.832 x 201.96 um, 61,160 um2; 61.84% after the scan swap, 63.18% placed | the same | own checks, release run rel3 (`goals`) |
| static IR drop | at most 3% a rail | 0.79% (5.6 mV), an estimate | the same | release run rel3 |
| power | (workload) | 114.6 mW on the workload, 77.5 mW of it SRAM, 2.1 mW leakage at TT (estimate) | the same | release run rel3 |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 violations on 131 windows of 651, and 0 on each of the seeds in `runs/signoff-03-closure.rst`; LVS pass | 0 router violations; DRC 0 violations on the sampled windows; LVS pass | release run rel3 |
| equivalence | final netlist equal to the RTL, scan held off | proved | proved against the patched RTL; the 1.0 netlist fails the same proof | own checks (`check-equiv`, `eco-check-equiv`) |
| hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin orders | built by `make views`; the committed LEF and Liberty equal the rebuilt ones; the views check passes | the same, in `views/eco1/`; LEF equal to 1.0's, Liberty within 1 ps but the APB address setup (up to +104.6 ps at SS) and `irq` (+17.2 ps) | release run rel3 (`rebuilt`), own checks |
| bench, mutants | every run passes; 85% of 30 and 70% of 20 | 11 runs pass; 29 of 30 and 17 of 20; of the four survivors, two proved equivalent, one caught by `check-gate-idle`, one open | 12 runs pass (new run `status_irq`); 29 of 30 and 17 of 20, the same survivors | release run rel3, `make prove-survivors` |
| clock gating | gates closed when their units are idle | every gate closes 8 cycles after its last phase (check bound 10) | the same RTL | own checks (`check-gate-idle`) |
| coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | 99.4% lines, 98.6% branches | release run rel3 |
| landing checks | `.ci/run` passes within 180 minutes, aim 30; with 1.1, within 40 | | 24 passed, 0 failed, 28 min 0 s | CI run 187b7e7 |

At 8 lanes, the same RTL takes 10,673 cycles for a full report (limit
12,000) and 13 cycles an iteration (limit 14); the first synthesis at 8 lanes
gave 140,028 cells, which is why 4 lanes were chosen (`runs/synth-07-lanes.rst`).

## Sign-off

`make signoff` builds every stage from the RTL to GDS and the views, makes the
release 1.1 change on the routed 1.0 database, runs the sign-off command on
each release in turn (`signoff/serpens_csi.toml` for 1.0,
`signoff/serpens_csi_eco1.toml` for 1.1), then the project's own checks, and
prints the verdicts. It passes only on `SIGNOFF PASS` for both designs with no
failed own check. `make release` does the same under the release bars. The
1.1 configuration includes the same locked limits, names the patched design
(`eco/design.json`), and adds the frozen check from the 1.0 final layout and
goals of no cell added, removed, moved or resized. Items that fail and are
accepted for now stand in `signoff/pending` with their figure and cause. The
list is empty: nothing is pending.

The own checks cover what the command does not measure: the scan shift through
every chain, the four-state reset simulation, the equivalence proof, the
iteration latency, the CFG copy into the core, the clock gates closing after
their phases, the accumulator-loop trace with
its path group's slack, the SLVT share, the floorplan (utilization, pin sides
and order, chains), the clock tree's insertion delay, skew and clock-path slew
at every corner and mode, and the hand-off views.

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
* One mutant of 30 and three of 20 survive the bench, and no port-level test
  can catch the first three. Mutant 29 (`u_ctrl.linger` bit 3 stuck at 0)
  keeps the clock gates open and changes no output; `check-gate-idle` fails
  on it. Mutants 101 (`u_eigen.dm_ready` reset value), 104
  (`u_select.quad_valid` with `picked_valid` stuck at 1) and 105 (lane 0's
  `u_cov.capture_a_im` loaded under the inverted capture condition) are
  proved equivalent at their modules' outputs by `make prove-survivors` on
  the RTL before the register clock gates (commit 9ff1bfa), 105 with its
  induction step on z3. The cov unit bench passes with 105 at 4 to 8 lanes.
  On the gated RTL the script still proves 104, but the mutation of 101 no
  longer finds its line 427 and that of 105 no longer finds its capture
  block, so both are reported undecided. The records are in
  `runs/release-01.rst` and, for 105, in the run record "Proof of mutant
  105".
* SRAM timing, power and IR drop rest on the macros' typical-only abstract
  views, so they are estimates. DRC runs on a sample of the die's windows in
  each run; further seeds are recorded in `runs/signoff-03-closure.rst`.
* In releases 1.0 and 1.1 the clock-path slew bound of the specification
  holds at TT only: at SS the worst clock-path pin reads 51.7 ps. A metal-only
  change cannot rebuild the tree. From release 1.2 on, both mode SDCs set the
  bound as a clock-path limit, and the flow builds the tree to it at every
  corner (*Serpens-CSI physical design*, section "Clock tree").
* In release 1.1 the bench's model of the interrupt registers does not know a
  bit while its event's arrival window is open; such `STATUS` reads are
  compared with `irq` in their setup cycle alone. No mutant of the draw falls
  on the changed read path, which nine altered register files stand in for
  (`runs/eco-01.rst`).
* No spare flops: one with its clock tied would be an unclocked endpoint.
* The design is above the planned 80,000 placed cells at every lane count;
  the limits now plan about 104,000 synthesized cells at four lanes.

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
flow-09). The closing layout fills the same core to 61.84% after the swap.
`DIE_SIZE` in `flow/config.mk` holds it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, physical design, interface, integration notes, design review table, pictures |
| `rtl/` | SystemVerilog, one module per file; `serpens_pkg.sv` sets `LANES` |
| `tb/` | the self-checking top-level testbench of release 1.0 (eleven runs, `+test=NAME`) |
| `eco/` | release 1.1: RTL and testbench patches, the patched design file, the change on the routed database, splice and finish, mask and view comparisons |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, the project's own checks |
| `constraints/` | one SDC per mode (`func`, `shift`), and the one the timing models are written from |
| `flow/` | layout flow: floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, extraction, GDS, views |
| `views/` | LEF abstract and Liberty models at SS, TT and FF for chip integration, written by `make views`; release 1.1's in `views/eco1/` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
| `tools/` | tool layer: make include, synthesis script, run scripts, versions |
| `scripts/` | landing checks, views check, pictures, SLVT share, accumulator-loop trace, scan chain table, clock summary |

## Building and checking

The tools needed are the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout and the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

    make                 # synthesis through detailed placement, picture, floorplan check
    make final gds       # clock tree, routing, final netlist, parasitics and timing, GDS
    make views           # GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders of both releases
    make eco-final eco-gds   # release 1.1: the change on the routed 1.0 database, its reports and GDS
    make eco-masks eco-views-diff  # GDS layers and views of 1.1 against 1.0
    make ci              # the landing checks (the test command; .ci/run calls it)
    make signoff         # everything to GDS and views, the whole sign-off and the own checks (outside CI)
    make release         # the same under the release bars
    make prove-survivors # formal proofs of the mutants that the bench leaves alive (outside CI)
    make pictures        # the floorplan figure and the placed picture in doc/images

`make ci` runs its checks side by side in four lanes: the layout flow at full
size through detailed routing and GDS with its checks (early sign-off,
floorplan, routing, clocks, views, scan shift, equivalence, SLVT share,
accumulator loops), then the release 1.1 change on that routed database with
its routing, clock, views, scan-shift and equivalence checks; the sign-off
command's mutants; its coverage; and the model, both releases' benches,
iteration latency, CFG copy and four-state reset checks. It
prints one line per check with its time, and `N passed, N failed`.

Figures that rest on the SRAM macros use their abstract views, which have a
typical timing corner only, so they are estimates.
