# Serpens-CSI

Serpens-CSI is the Type II CSI port-selection and coefficient quantization
engine of an NR handset modem. For each CSI report it takes the CSI-RS channel
estimates of up to 32 ports, picks the group of four ports a polarization with
the most wideband energy, builds the 8x8 covariance of that group for each of
up to 19 subbands, finds one or two eigenvectors per subband by power
iteration, and packs the quantized PMI fields for the UCI encoder. It is one
flat ASAP7 block at 1474.56 MHz (678.168 ps) with 14 SRAM macros and four
complex MAC lanes. Releases 1.0 to 1.2 are the 1351.68 MHz grade (739.82 ps).

![placed layout, cells coloured by unit](doc/images/placed.png)

The picture shows the layout of release 1.3 (run flow-17) with its cells
coloured by RTL unit, the SRAMs named and the spare-cell clusters in black
(`make unit-picture`). Main is placed afresh (run flow-21), and its routed
layout is in `doc/images/routed.png`, the
floorplan in `doc/images/floorplan.png`, and the physical design in
`doc/physical_design.rst`.

**Main: the event crossing repaired, signed off.** Main changes the RTL of
release 1.3 in one place, the crossing of the core's events into the APB
domain, which had three faults: `DEGENERATE` could be read without its
`DONE`, a report whose `rpt_last` was taken at the edge where a core reset
asserts set no `DONE` and no `REPORTS` count, and two core resets ending
within one `apb_clk` period set no `CORE_RESET`. The events now cross on one
request and acknowledge channel with held event bits (specification, "Clocks
and resets"; interface, "Registers", with the time from each cause to its
bit). The event bench (`tests/unit/events`, in the landing checks) fails on
1.3's crossing and passes on main's. Layout flow-21
(`runs/flow-21-event-channel.rst`) is a full run of the new RTL with
flow-20's settings: setup +13.2 ps at SS, hold +11.1 ps at FF, 80.233 mW on
the workload. Sign-off run rec15 (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=7` at commit 56f4d54) gave `SIGNOFF PASS` with 29 checks passed
and goals 7 of 7, and 14 own checks passing with the two 1.4 rows below open.
`ID` still reads 0x53430101: the register map is unchanged and the events
now behave as the interface states.

**Release 1.4, a planned clock tree: not signed off.** Release 1.4 is to
give the 1474.56 MHz grade a designed `clk` tree: mean register arrival at
most 300 ps at SS (1.3: 387.0 ps), every register within 30 ps of the mean,
`apb_clk` at most 70 ps (1.3: 101.9 ps), a clock group at most 4.79 mW and
the block at most 80.4 mW, with the SLVT share at most 22.1%. Main meets all
of these but two, and its setup margin at SS, +13.2 ps, is under the +15.9 ps
of 1.3 that 1.4 was to keep. Layout flow-20 (`runs/flow-20-leakage.rst`) built
`apb_clk` as a tree of two levels and, in a new stage on the routed layout,
gave SLVT cells with setup slack to spare their LVT twin; flow-21 keeps both
(`apb_clk` 58.0 ps at SS, SLVT 11.5%, 80.233 mW on the workload in rec15).
The `clk` tree is still the tree builder's, 385.1 ps at SS with a clock group
of 5.863 mW.
Run clock-01 (`runs/clock-01.rst`) measured 1.3's tree and set the
clock-power target; five attempts at a planned tree missed the 300 ps
(`runs/clock-02.rst`, `runs/clock-03.rst`): the best routed one read 359.9
ps with 56.6 ps of slew at the far pin of its root's net, and the best at
the tree stage, with the unit and group gates copied by region, aimed at
303.3 ps before 20 of its gates found no tap within the slew target. These
two targets stand in `signoff/pending`, so 1.4 is not signed off, and
release 1.3 stays the signed-off release of the 1474.56 MHz grade.
Sign-off run rec14 on layout flow-20, before the event change, gave `SIGNOFF
PASS` too (power 80.155 mW, setup +18.5 ps at SS, hold +10.9 ps at FF).

| 1.4 target | release 1.3 | flow-20 | main (flow-21) | best planned attempt (not the flow's) | runs |
|---|---|---|---|---|---|
| mean `clk` arrival at SS at most 300 ps | 387.0 ps | 386.6 ps | 385.1 ps (pending) | 359.9 ps routed (attempt 3); 303.3 ps target at the tree stage (5b) | flow-17; flow-20; flow-21; flow-19, tree-06 |
| every `clk` register within 30 ps of the mean | 15.7 ps | 16.0 ps | 15.9 ps | 17.5 ps (attempt 3) | flow-17; flow-20; flow-21; flow-19 |
| `apb_clk` at SS at most 70 ps | 101.9 ps | 57.8 ps | 58.0 ps | 68.6 ps | flow-17; flow-20; flow-21; flow-19 |
| clock-path slew at most 50 ps | 41.2 ps | 41.9 ps | 49.3 ps | 56.6 ps, root net's far pin | flow-17; flow-20; flow-21; flow-19 |
| clock group at TT at most 4.79 mW | 5.965 mW | 5.938 mW | 5.863 mW (pending) | 7.166 mW | rec13; power20; rec15; power-planned |
| power at most 80.4 mW | 80.45 mW | 80.155 mW | 80.233 mW | 81.70 mW | rec13; power20; rec15; power-planned |
| setup at SS at least +15.9 ps, hold at FF at least +10 ps | +15.9 ps, +11.0 ps | +18.5 ps, +10.9 ps | +13.2 ps (missed), +11.1 ps | +8.5 ps, +1.0 ps (flow's extraction) | rec13; rec14; rec15; flow-19 |
| SLVT share at most 22.1% | 22.1% (leakage 2.19 mW) | 12.0% (leakage 2.09 mW) | 11.5% (leakage 2.09 mW) | 22.7% (leakage 2.21 mW) | rec13; flow-20, power20; flow-21, rec15; flow-19, power-planned |

**Release 1.3: the 1474.56 MHz grade.** Release 1.3 is commit b9c247b. It
runs `clk` at 678.168 ps in functional mode with the function, `ID`
(0x53430101), outline, pins, pin order, macro placement, power grid and
power budget of release 1.2. One RTL change was needed: each lane
accumulator adds into itself with its own adder, so the accumulator path
group holds self-loops alone (DR-17). The rest of the gap, 45.2 ps at SS on
1.2's layout, was closed by the flow's repairs, mostly by Vt (SLVT from
12.3% to 22.1% of cells); the tree and placement settings are 1.2's. The
study of 1.2 at the new period is `runs/speed-01.rst`, the layout
`runs/flow-17-speed-grade.rst`, how timing closed `doc/physical_design.rst`
("Timing closure at 678.168 ps"), and what changes for the chip
`doc/integration.rst` ("Release 1.3"). Sign-off run rec13 (`make signoff
SIGNOFF_ARGS=--record` from an empty build) gave `SIGNOFF PASS` with goals
7 of 7 and every own check passing.
`make release` on a fresh clone of b9c247b (release run rel5,
`runs/release-04.rst`) gave `SIGNOFF PASS` under the release bars (30
passed, goals 7 of 7, record 18 of 18) and 13 own checks passing, with the
layout rebuilt byte-equal. Release 1.3 is the signed-off release of the
1474.56 MHz grade, and 1.2 stays the signed-off release of the 1351.68 MHz
grade.

**Release 1.2: power recovery on new base layers, signed off.** Release
1.2 is commit 8c5ca95, the signed-off release of the 1351.68 MHz grade. It
cut the power on the workload from 114.6 to 76.7 mW at TT with per-macro
SRAM clock gates, register-group clock gates, scan re-stitched after the
tree and delay-cell hold repair (`runs/flow-16-release-1-2.rst`,
`runs/power-01.rst`). `make release` on a fresh clone of 8c5ca95 (release
run rel4, `runs/release-03.rst`) gave `SIGNOFF PASS` under the release bars.

## Releases

| release | commit | what it changed | rebuild from a clean checkout of its commit |
|---|---|---|---|
| 1.0 | 6d8a3b4 | first release | `make release` |
| 1.1 | 9b3c2c2 | metal-only change of 1.0: `ID` reads 0x53430101, `STATUS` bit 1 reads `irq` (8 spare gates, 23 nets on M2 to M4) | `make release` (builds 1.0, makes the change on its routed database, signs off both) |
| 1.2 | 8c5ca95 | full layout: per-macro SRAM clock gates, register-group clock gates, scan re-stitched after the tree, delay-cell hold repair, clock-path slew limit | `make release` |
| 1.3 | b9c247b | 1474.56 MHz grade: `clk` at 678.168 ps, each lane accumulator with its own adder, full layout | `make release` |

Releases 1.0, 1.1, 1.2 and 1.3 were signed off by release runs rel2, rel3,
rel4 and rel5 (`runs/release-01.rst`, `runs/release-02.rst`,
`runs/release-03.rst`, `runs/release-04.rst`).
The metal-only scripts and patches of 1.1 are kept in `eco/`, outside the
build and the landing checks; they run at commit 9b3c2c2 (`eco/README.rst`).

Chip integration takes the LEF abstract and the Liberty models at SS, TT and
FF from `views/`, the rest of the views (GDS, netlist, SPEF, SDC, pin orders,
manifest) from `make views`, and reads `doc/integration.rst`. Closed: timing
at every corner and mode, DRC on the sampled windows, LVS, IR drop, the
power, area and hold goals, the views, the bench, coverage and mutants above
their bars. Open: the weak points listed below, among them the estimates that rest on
the SRAMs' typical-only views.

## Targets and results

Figures name the run that gave them. "Sign-off run rec12" is `make signoff
SIGNOFF_ARGS=--record` on layout flow-16 (release 1.2), and "sign-off run
rec13" the same on layout flow-17 (release 1.3), rebuilt from an empty build
folder. `runs/signoff.csv` holds the figures of main's sign-off run rec15
(layout flow-21), against which `make release` would compare. Release
run rel4, the `make release` of 1.2 on a fresh clone, rebuilt 1.2's layout
and gave the same figures (`runs/release-03.rst`). "Own checks" are the
project's scripts on the same layout, run by the same `make signoff`. The
figures of releases 1.0 and 1.1 are in `runs/release-02.rst` and in this
file at commit 8c5ca95.

| target | specification | release 1.2 (739.82 ps) | release 1.3 (678.168 ps) | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.3: 678.168 ps (1474.56 MHz); 1.0 to 1.2: 739.82 ps (1351.68 MHz) | setup +16.5 ps in func at SS; +136.4 at TT, +186.0 at FF | setup +15.9 ps in func at SS; +109.8 at TT, +154.3 at FF; period figure 0.678168 ns | rec12; rec13 (`goals`) |
| hold | 8 ps uncertainty; the block keeps +10 ps for the chip | +11.1 ps at FF in func and shift; +18.8 at TT, +33.1 at SS | +11.0 ps at FF in func and shift; +18.9 at TT, +33.8 at SS | rec12; rec13 (`goals`) |
| shift mode | 100 MHz | setup +4,196.3 ps at SS | setup +4,293.4 ps at SS | rec12; rec13 |
| accumulator path group | slack at least 0 at SS, one register stage | +35.0 ps, its worst path a cross path from `acc_a` into `acc_b`; lane loops one stage | +41.4 ps, self-loops only (each accumulator with its own adder); lane loops one stage | rec12, rec13 (`timing`); own checks (`check-accumulator-loops`) |
| stream ports (DR-18) | 296 ps outside on `est_data`, `est_valid`, `rpt_*` out; 333 ps on `est_ready`, `rpt_ready` | timed at 678.168 ps: -41.8 ps worst input port, -15.0 into the packer from `rpt_ready` | +21.5 ps from `est_valid`, +27.0 from `rpt_ready`, +70.6 to `est_ready`, +124.3 to `rpt_valid` | `make endpoint-slack` on flow-16 at 678.168 ps (speed-01) and on flow-17 |
| power on the workload, TT (estimate) | at most 83.5 mW (`runs/power-01.rst`); 1.3: the same cycles at the faster clock | 76.7 mW (SRAM 49.2, sequential 11.2, clock 5.3, combinational 11.0) in 36.7 us | 80.4 mW (SRAM 49.3, sequential 12.1, clock 6.0, combinational 13.0, leakage 2.2) in 33.7 us | rec12; rec13 (`goals`) |
| cell area | at most 1.0's 17,780.9 um2 | 16,026.8 um2 | 16,414.4 um2 | rec12; rec13 (`goals`) |
| hold buffers | at most half of 1.0's, 5,427 | 1,471 (403 scan, 70 SRAM, 996 functional, 2 mixed) | 1,429 (430 scan, 259 SRAM, 736 functional, 4 mixed) | own checks (`check-hold-buffers`) |
| clock-path slew | 50 ps at every pin of the tree, in both SDCs, every corner | 41.8 ps at SS, 34.6 at TT, 32.3 at FF, both modes | 41.2 ps at SS, 33.1 at TT, 29.6 at FF, both modes | own checks (`check-clocks`) |
| clock tree | skew at most 60 ps; port registers within 5% of the period | `clk` insertion 389.7 / 249.6 ps mean at SS / FF, skew 31.4 ps; port registers within 12.4 ps | insertion 387.0 / 246.8 ps, skew 31.1 ps; port registers within 15.7 ps | own checks |
| SRAM clocking | a macro clocked exactly in its access cycles | 18,012 accesses on the workload, as many macro clock edges, no pin moving with ce low | 14 macros probed, none with a miss | own checks (`check-gate-idle`) |
| clock gating | gates closed when their units are idle, open in reset | 69 gates probed (11 unit, 44 group, 14 macro): none passes an edge while the core is idle | the same 69 gates, none open while idle | own checks (`check-gate-idle`) |
| scan shift | 100 MHz, 16 chains | 16 chains, re-stitched by clock leaf, shift a random pattern through | the same, 17,823 flops in 16 chains | own checks |
| full report, 32 ports, 19 subbands, rank 2, 8 iterations | 20,000 cycles at 4 lanes | 16,099 cycles | 16,099 cycles (10.9 us at 678.168 ps) | rec12; rec13 |
| iteration latency (DR-19) | 22 cycles at 4 lanes | 21 cycles | 21 cycles, the locked bench | own checks (`check-iteration-latency`) |
| size | about 104,000 synthesized cells (planned 80,000 placed) | 91,346 synthesized, 101,323 placed | 92,757 synthesized, 104,497 placed | rec12; rec13 |
| SLVT share | at most 32% | 12.3% | 22.1% (24,924 of 112,856 cells) | own checks (`check-vt`) |
| outline, utilization | 1.5:1, 62% at freeze; die_area_um2 at most 61,160 | the frozen outline; 60.27% after the swap, 61.44% placed, 61.9% by sign-off | the same outline; 60.64% after the swap, 62.02% placed, 62.6% by sign-off | own checks; rec12; rec13 |
| static IR drop | at most 3% a rail | 0.96% (6.7 mV) | 1.00% (7.0 mV) | rec12; rec13 |
| router violations, DRC, LVS | none | 0; DRC 0 on the sampled windows; LVS pass | 0; DRC 0 on the sampled windows; LVS pass | rec12; rec13 |
| equivalence | final netlist equal to the RTL, scan held off | proved; the merged RTL proved equal to 1.1's patched RTL | final netlist proved equal to the 1.3 RTL | own checks, rec13 (`equiv`) |
| hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin orders | LEF equal to 1.0's; Liberty with the deeper tree; rebuilt 4 of 4 | LEF equal to 1.2's; Liberty of flow-17, each corner in a session of its own; rebuilt 4 of 4 | rec12; rec13 (`rebuilt`), own checks |
| bench, mutants | every run passes; 85% of 30 and 70% of 20 | 12 runs pass; 27 of 30 and 16 of 20; every survivor caught by an own check or proved equivalent | 12 runs pass; 27 of 30 and 16 of 20, the same survivors; the proofs run again on the 1.3 RTL | rec12; rec13, `make prove-survivors` (proofs-04) |
| coverage | 90% of lines and branches | 99.6%, 98.9% | 99.6%, 98.9% | rec12; rec13 |
| landing checks | `.ci/run` within 40 minutes | 20 passed, 0 failed, 16 min 55 s | 20 passed, 0 failed, 27 min 50 s; with the 1.4 checks and pending rows 25 min 54 s; main with flow-20's stages 25 min 55 s and 26 min 40 s; main with flow-21 and the event benches 22 passed, 0 failed, 16 min 35 s | CI runs 8c5ca95; 40f6411 (`runs/runs.csv` ci-10); a0ab605 (ci-13); 0442862 (ci-14), d33051e (ci-15); 568423f (ci-16) |

At 8 lanes, the same RTL takes 10,749 cycles for a full report (limit
12,000) and 13 cycles an iteration (limit 14); the first synthesis at 8 lanes
gave 140,028 cells, which is why 4 lanes were chosen (`runs/synth-07-lanes.rst`).

## Sign-off

`make signoff` builds every stage from the RTL to GDS and the views, runs the
sign-off command on `signoff/serpens_csi.toml`, then the project's own
checks, and prints the verdicts. It passes only on `SIGNOFF PASS` with no
failed own check. `make release` does the same under the release bars. The
configuration includes the locked limits and adds the goals of release 1.4:
the core clock's period figure at most 0.678168 ns, so that sign-off holds
the 1474.56 MHz grade, power at most 80.4 mW (1.2 and 1.3: 83.5 mW), cell
area at most 17,780.9 um2 and hold at least +10 ps at FF in both modes.
Items that fail and are accepted for now stand in `signoff/pending` with
their figure and cause, and the checks that read the list fail where a
listed item no longer misses. Two items are pending, both targets of release
1.4 that the tree builder's `clk` tree misses: the mean `clk` arrival at SS
(385.1 ps, bound 300) and the clock group (5.863 mW, bound 4.79). Both are
own checks; none of the sign-off command's items is pending.

The own checks cover what the command does not measure: the scan shift through
every chain, the four-state reset simulation, the equivalence proof, the
iteration latency, the CFG copy into the core, the clock gates (every gate
shut while the core is idle and open in reset, each SRAM clocked exactly in
its access cycles with its pins still in between), the accumulator-loop trace
(each lane accumulator a self-loop of one stage, and a copy in 1.2's
cross-coupled form that must fail) with its path group's slack, the SLVT share of
the placed design (32%) and of the final layout (22.1%), the hold-buffer count, the
floorplan (utilization, pin sides and order, chains), the clock tree's
mean arrival (`clk` 300 ps, `apb_clk` 70 ps at SS), skew, every register
within 30 ps of the mean and clock-path slew at every pin, corner and mode,
the clock group's power in the sign-off run (4.79 mW), and the hand-off views.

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
  copy, which the one-period bound on the APB-to-core paths gives (678.168 ps
  in release 1.3). A core
  period above about 3.5 ns, far outside the specification, lets a CFG write
  in during a report.
* Seven mutants of the new draw survive the top-level bench (3 of 30, 4 of
  20). Survivor 16 (the clock of the covariance banks' unit gate stuck) and
  survivor 34 (the linger count stuck, mutant 29 of the 1.0 draw; 32 before
  the event change moved its line) fail
  `check-gate-idle`; survivor 20 (one start-row bit stuck) fails the cov unit
  bench (`tools/unit_cov.sh`, in the landing checks). Survivors 95
  (`u_quant.wideband_power` without its reset clear), 101 (`u_eigen.dm_ready`
  reset value), 106 (`u_select.picked_valid` stuck at 1) and 109 (an
  estimate bank's macro gate without the unit gate's enable) are proved
  equivalent at their modules' outputs or macro pins by `make
  prove-survivors`, 95 and 109 under properties of the rest of the core that
  the same script proves (`runs/proofs-03-gated.rst`), and again on the 1.3
  RTL (run proofs-04 in `runs/runs.csv`). The proofs hold scan off and
  assume 4 lanes. Mutant 105 of the 1.0 draw is proved equivalent,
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
* Release 1.3 and main keep 1.2's clock tree: 387.0 ps of insertion at SS
  (385.1 on main), whose unshared part costs 10 to 35 ps a path in derates;
  setup at SS keeps +15.9 ps in 1.3 and +13.2 ps on main, whose fresh
  placement came out 5.3 ps below flow-20's. The repairs took SLVT from
  12.3% to 22.1% of cells in 1.3; main's leakage recovery gives 9,069 cells
  back their LVT twin (11.5% SLVT). Main's worst clock-path slew is 49.3 ps
  at SS, 0.7 ps under the constraint's bound, at the input of one leaf
  buffer. The planned tree
  of 1.4 is not yet good enough to replace the builder's: under the quantizer
  and covariance gates, whose registers and group gates spread over most of
  the die, no subtree tried was shallower than about 200 ps without long,
  slow nets (`runs/clock-02.rst`); copies of the gates by region make the
  subtrees local, but the builder's top then deepens by a level for each
  doubling of its loads, and the planned top runs out of taps within the
  slew target (`runs/clock-03.rst`). Balancing with pads above the gates
  costs power: the best routed attempt drew 7.17 mW in its clock group
  against 1.3's 5.97 mW, since the pads switch every cycle. With the clock
  through a unit gate and a group gate in series, the deepest subtree stays
  near 165 ps, and with about 165 ps to reach the gates the tree alone comes
  to about 330 ps. Feeding the group gates from the free-running clock, with
  the unit enable ANDed into theirs, is the RTL change that the record calls
  for (`runs/clock-03.rst`, "Next step").
* The leakage recovery times the functional mode with OpenROAD's extraction
  and keeps a floor of 25 ps of setup at SS; the shift mode is timed once at
  its end. It changes no wire, so the router is not run again.
* The event channel sends the events that are pending as one request, so two
  events of one kind within one round trip (about three `apb_clk` and three
  `clk` cycles) would set their bit once and count one report. At 100 MHz no
  two reports end that close (DR-28). Close core resets can set
  `CORE_RESET` twice, which the integration notes tell software to expect.
  The event bench runs the repaired cases in simulation, where the
  synchronizers never resolve late. Cases with a late synchronizer bit and
  crossing paths at their bound were run once in a simulation of the two
  register blocks with delayed synchronizers, which is not part of the
  repository or the landing checks.
* Registers without a reset behind a group gate load during a core reset,
  since every group gate is open in reset. None of these values reaches a
  port before it is written again (bench, reset X-check).
* No spare flops: one with its clock tied would be an unclocked endpoint.
* The design is above the planned 80,000 placed cells at every lane count;
  the limits now plan about 104,000 synthesized cells at four lanes, and
  release 1.2 places 101,323 and release 1.3 104,497.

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
buffers); the sign-off command's mutants; its coverage; and the model, the
bench, iteration latency, CFG copy, gate-idle, the cov, control and event
unit benches, four-state reset and, once synthesis is done, accumulator-loop
checks. The top-level bench `tb/serpens_csi_tb.sv` is fixed by the sign-off
lock, so the tests of the event crossing (core events against `INT_STATUS`,
`REPORTS` and the core reset) stand in the event bench,
`tests/unit/events/events_tb.sv`. It
prints one line per check with its time, and `N passed, N failed`.

Figures that rest on the SRAM macros use their abstract views, which have a
typical timing corner only, so they are estimates.
