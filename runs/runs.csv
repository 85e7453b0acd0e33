run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth-01,2026-12-23,889f6f9,synthesis,9,0,,,,39120.1,140028,"LANES=8, first full count (RTL of 22:13, uncommitted); 20796 registers; slack is the estimate of the layout"
synth-02,2026-12-23,889f6f9,synthesis,15,0,,,,36859.4,123236,"LANES=4 of the sweep (RTL of 22:25); SLVT 8.1%"
synth-03,2026-12-23,889f6f9,synthesis,16,0,,,,37943.2,132483,"LANES=5 of the sweep; SLVT 10.0%"
synth-04,2026-12-23,889f6f9,synthesis,25,0,,,,38726.9,137983,"LANES=6 of the sweep; SLVT 9.2%"
synth-05,2026-12-23,889f6f9,synthesis,6,0,,,,39501.7,143046,"LANES=7 of the sweep; SLVT 9.8%"
synth-06,2026-12-23,889f6f9,synthesis,16,0,,,,40721.9,152159,"LANES=8 of the sweep; SLVT 9.3%"
synth-07,2026-12-23,889f6f9,synthesis,17,0,,,,36586.0,120662,"LANES=4, chosen; netlist for layout in build/flow/synth; SLVT 7.5%; early sign-off PARTIAL with sdc, constrained, exceptions passed"
flow-01,2026-12-23,889f6f9,detailed placement,-4354.3,-207041.6,1.0,,,41420,,"first layout, netlist of 22:04 at 8 lanes (140065 cells); clk group -262.7 (quantizer, logic depth), lanes -201.6; -4354 are SDC crossing bounds on scan_in and apb_rst_n; flow uncommitted"
flow-02,2026-12-23,889f6f9,detailed placement,-4348.1,-526398.9,-0.1,,,,,"flow-01 with the lane registers held to eight slots above the estimate banks; clk group -548.2; slots dropped"
flow-03,2026-12-23,889f6f9,detailed placement,-4354.9,-69603.9,-0.7,0,,39183,135496,"netlist of 22:29 at 4 lanes; clk +23.2, accumulator +49.5; IR estimate 3.96% VDD, 4.31% VSS with M5 straps at 10.8 and mesh at 21.6 um"
flow-04,2026-12-23,889f6f9,detailed placement,-4357.0,-69609.4,-0.7,0,,39187,135628,"netlist of 22:39 at 4 lanes (120662 cells); clk +21.2, accumulator +63.5, apb_clk -201.3; grid at 5.4 and 10.8 um, IR estimate 1.33% VDD, 1.28% VSS; floorplan check passes; cells are all placed instances"
flow-05,2026-12-23,2192432,detailed placement,-4356.1,-69544.1,-0.8,0,,36949,119337,"working-tree RTL synthesized by make synth into a side folder (104486 cells, 4 lanes); clk +1.4 at gen_lane[2] pair_ri, accumulator +57.0, apb_clk -174.0; IR estimate 1.46% VDD, 1.86% VSS; floorplan check passes"
flow-06,2026-12-23,f0dab47,clock tree,-172.3,-487.0,-40.7,,,,,"netlist of 23:00 (104467 cells); stock tree, SRAMs balanced with the registers; clk group at slow before repair (clock gate enables), path delay group still -4407.5 from the old constraints; 221 SRAM inputs miss hold at fast"
flow-07,2026-12-23,f0dab47,clock tree,-157.3,-496.0,-33.2,,,,,"flow-06 with each SRAM gate moved up the tree and the ingress gate copied for the estimate banks; 10 SRAM inputs miss hold at fast"
flow-08,2026-12-24,9b38e72,final,23.7,0,6.3,0,0,37831,126147,"working-tree RTL of 23:40 (104504 cells); setup at slow, hold at fast in func and shift, all groups met; clk insertion 267.8 ps mean and 25.1 ps skew at slow, 173.3 and 26.5 at fast; SRAMs 21 to 50 ps ahead at slow; 4815 hold buffers, most on scan chains; port buffers, scan_en tree kept at its sizes, seven cut rows in the M5 to M8 stacks (IR estimate 1.83% VDD, 2.26% VSS); sign-off setup +28.1 hold +7.4, drc and lvs pass; cells are instances without fill"
flow-09,2026-12-24,21000a2,final,14.4,0,9.2,0,0,37797,126779,"packed-array RTL (104589 cells); setup at slow, hold at fast in func and shift, all groups met; clk skew 33.8 ps at slow, 24.0 typical, 25.6 fast; clock-path slew 55.2 ps at typical; 118420 cells without taps and fill; 61.96% after the swap, 63.15% placed; flow 7 min 14 s on 8 threads"
flow-10,2026-12-24,bdfe617,final,17.3,0,8.8,0,0,37697,125156,"Dr tree sized by LANES (104240 cells, 17705 registers); built with FLOW_DIR=build/flow3; clk skew 22.4 ps at slow, 21.2 typical, 22.5 fast; clock-path slew 56.9 ps at typical; accumulator +42.4; 61.84% after the swap, 62.84% placed; SLVT 9.3%; sign-off whole3: setup +22.8, hold +5.0, SIGNOFF PASS"
ci-01,2026-12-24,689389c,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME: 13 passed, 0 failed in 76 min 41 s; function checks with coverage 3624 s, flow to GDS and route check 283 s, equiv 53 s, scan shift 6 s, clocks 19 s"
signoff-03,2026-12-24,802b10e,make signoff,22.8,0,5.0,0,0,,116783,"make signoff on a clean clone: synthesis to GDS, SIGNOFF PASS (28 passed, record 18 of 18), own checks 9 passed, 0 failed; 91 min 29 s; figures equal to whole3"
flow-11,2026-12-24,4c158fa,final,21.0,0,9.5,0,0,,,"HOLD_MARGIN 16, 24 spare-cell clusters (1656 cells), moved clock gates halfway to their tap; final SPEF and reports from OpenROAD; built uncommitted in build/flow4; worst hold at u_ingress.banks[0]/we_in; clock-path slew 47.9 ps at TT; 63.09% placed"
flow-12,2026-12-24,4c158fa,final,30.3,0,12.5,0,0,38351,,"HOLD_MARGIN 18, otherwise flow-11; built in build/flow4"
flow-13,2026-12-24,5931a3f,final,26.9,0,13.5,0,0,38225,,"normalizer window from a sign-extended word (104084 cells); clock-path slew 52.9 ps at TT inside the quantizer's gated branch, check-clocks fails at 50; built in build/flow5"
flow-14,2026-12-24,ce44b1c,final,36.8,0,13.6,0,0,,124940,"tree wires at most 60 um; clock-path slew 45.3 ps TT, 51.7 SS, 42.4 FF; clk insertion 256.4 ps mean at TT, skew 18.3; 10854 hold buffers; 61.84% after the swap, 63.18% placed; SLVT 10.5%; built in build/flow5"
ci-02,2026-12-24,239a58f,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside sign-off run whole4 at -j 5: 17 passed, 0 failed in 17 min 27 s; lanes side by side; mutants 418 s, route 479 s, early 228 s, coverage 29 s"
signoff-04,2026-12-24,239a58f,make signoff,,,,,,,,"whole4 on a fresh clone, layout of flow-14 rebuilt byte for byte; own checks 10 passed; sign-off stopped after rtl, structure, crossings, equiv, power, ir, gatesim errors and parasitics fail: tie nets named as their tie cells"
flow-15,2026-12-24,cf9a63a,final,36.8,0,13.6,0,0,,124940,"tie nets of the spare cells renamed spare_X_Y_low_N; otherwise flow-14, same final timing; no SPEF warning; built in build/flow5"
signoff-05,2026-12-24,cf9a63a,make signoff,,,,,,,,"whole5 in the project's checkout on flow-15: structure failed on an [[allow]] for the spare cells' outputs that matched no finding; stopped"
signoff-06,2026-12-24,b469c69,make signoff,36.8,0,13.6,0,0,38050,124940,"whole6 with --record on flow-15: SIGNOFF PASS, 29 passed; own checks 11 passed; 51 min 23 s at -j 7; hold +13.6 at FF in func and shift; IR 0.79%; 114.6 mW; DRC seeds 13 and 14 0 violations"
drc-15,2026-12-24,6c44fce,drc seed 15,,,,,0,,,"signoff run --only drc --seed 15 on flow-15: 131 of 651 windows, 0 violations, 66686 stock markers not judged; 48 min at -j 2"
drc-16,2026-12-24,6c44fce,drc seed 16,,,,,0,,,"signoff run --only drc --seed 16 on flow-15: 131 of 651 windows, 0 violations, 66629 stock markers not judged; 50 min at -j 2"
signoff-07,2026-12-24,6c44fce,make release,36.8,0,13.6,0,0,38050,124940,"release run rel1 on a fresh clone: SIGNOFF FAIL, 29 passed, rtl error (its SAT step stopped by a SIGTERM from another job on the machine); record 18 of 18; own checks 11 passed"
signoff-08,2026-12-24,6d8a3b4,make release,36.8,0,13.6,0,0,38050,124940,"release run rel2 on a fresh clone, release 1.0: SIGNOFF PASS under --release, 30 passed; own checks 12 passed; flow-15 rebuilt exactly; 62 min 15 s"
ci-03,2026-12-24,0bbf5f9,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside the survivor proofs on 2 cores: 18 passed, 0 failed in 22 min 27 s; route 563 s, mutants 521 s, early 324 s, accumulator loops 227 s"
proofs-01,2026-12-24,0bbf5f9,survivor proofs,,,,,,,,"PROOF_TIMEOUT=1800 make prove-survivors: M101 and M104 proved equivalent, M105 undecided (base case 3 cycles at the time-out); SURVIVOR PROOFS FAIL; self-test passes (counterexamples at cycles 7 and 119)"
eco-01,2026-12-24,190de96,eco,36.8,0,13.6,,0,38050,124940,"release 1.1 change on flow-15's routed database: 8 spare gates, 23 nets rerouted on M2 to M4 with 15,564 nets held, 0 router violations; first in-place attempt moved 5 neighbours, 3 on M5 to M7"
signoff-09,2026-12-24,190de96,signoff eco1 --only logic timing layout decks --record,36.8,0,13.6,0,0,38050,124940,"run eco1-rec1 on the 1.1 layout: 22 passed (frozen 16 of 16, equiv, rtl, drc, lvs, slack), 13 figures recorded; 42 min at -j 7"
signoff-10,2026-12-24,190de96,signoff eco1 --only bench placement frozen goals --record,,,,,,,,"runs eco1-rec2 and eco1-rec3: bench 16 of 16 (12 runs), goals 6 of 6 (0 cells added, removed, moved, resized), bench and goal figures recorded"
ci-04,2026-12-25,190de96,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside release run rel3's build: 24 passed, 0 failed in 30 min 14 s; route 595 s, mutants 501 s, eco-route 412 s, early 277 s"
signoff-11,2026-12-25,9b3c2c2,make release,36.8,0,13.6,0,0,38050,124940,"release run rel3 on a fresh clone, releases 1.0 and 1.1: SIGNOFF PASS under --release for both (30 and 31 passed, record 18 of 18 each, frozen 16 of 16); own checks 17 passed; both layouts rebuilt byte-equal; 115 min 44 s"
ci-05,2026-12-25,187b7e7,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine: 24 passed, 0 failed in 28 min 0 s"
synth-08,2026-12-25,a4a05a5,synthesis,23.8,0,,,,33572.4,91360,"LANES=4, register groups behind 44 clock gates of their own (uncommitted RTL on a4a05a5); 17823 registers, 69 ICGx2; before the change 104268 cells, 34573.2 um2, 15.2 ps; slack is the estimate of the layout"
proofs-02,2026-12-25,9ff1bfa,survivor proofs,,,,,,,,"scripts/prove_survivors.sh with the M105 proof on z3 at depth 2 (uncommitted scripts on 9ff1bfa): M101, M104 and M105 proved equivalent, M105 in 391 s; SURVIVOR PROOFS PASS in 13 min 5 s; self-test passes in 115 s, the every-lane mutant fails the M105 proof on helper_capture at step 1. On 41d59d8 (register clock gates) the M101 and M105 mutations no longer match"
equiv-01,2026-12-25,f8d7609,release equivalence,,,,,,,,"tools/own_release_equiv.sh on the merged RTL: its synthesis (stages) is EQUIVALENT to the RTL of 9b3c2c2 with eco/rtl.patch (release 1.1), from reset with scan held off, 33 s with the synthesis; tools/own_equiv.sh at f8d7609 proves that synthesis equal to the merged RTL (EQUIV PASS); self-test against 9b3c2c2 without its patch (release 1.0): NOT-EQUIVALENT at apb_prdata[0]"
proofs-03,2026-12-25,0b5f101,survivor proofs,,,,,,,,"scripts/prove_survivors.sh on the clock-gated RTL (uncommitted scripts on 0b5f101), clock gates modelled as clock enables: 95, 101 (M101), 106 (M104), 109 and M105 proved equivalent, 95 on a speculative reduction in 12 s, 109 under the gate_shut invariant proved at the top in 8 s, M105 in 318 s; SURVIVOR PROOFS PASS in 15 min 20 s; self-test passes in 5 min 33 s with five caught mutants"
ci-06,2026-12-25,8c5ca95,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside release run rel4's build: 20 passed, 0 failed in 16 min 55 s; route 513 s, mutants 493 s, early 202 s, accumulator loops 139 s"
signoff-12,2026-12-25,8c5ca95,make release,16.5,0,11.1,0,0,36296,101323,"release run rel4 on a fresh clone, release 1.2: SIGNOFF PASS under --release, 30 passed, goals 6 of 6 (power 76.709 mW, cell area 16,027 um2, hold +11.07 ps at FF), record 18 of 18; own checks 13 passed; flow-16 rebuilt byte-equal; 46 min 28 s"
ci-07,2026-12-25,0917db7,landing checks,,,,,,,,"dry run of .ci/run on a clean clone of the commit that records release 1.2, empty HOME, alone on the machine: 20 passed, 0 failed in 15 min 26 s; mutants 475 s, early 195 s"
speed-01,2026-12-25,d86df03,timing study,-45.2,,11.1,,,,,"release 1.2's layout (flow-16) timed with the 1.3 constraints: sign-off --only timing (run speed01-timing) setup -45.2 ps at SS; make endpoint-slack 1,375 failing endpoints, worst -45.3 (quantizer), accumulator cross A/B -30.0 and self-loops -22.0; the same on 1.0's layout: self +9.6, cross +10.0; sign-off --only power (run speed01-power) 79.27 mW at TT; runs/speed-01.rst"
flow-17,2026-12-25,6b50b2c,final,15.9,0,11.2,0,0,16414,,"release 1.3 layout at 678.168 ps, make final gds views in build/flow7, 8 min 0 s; flow's final timing: setup +15.9 ps at SS, accumulator group +41.4, hold +11.2/+11.4 ps at FF func/shift; SLVT 22.1%; rebuilt byte-equal after commit 85f75f4; runs/flow-17-speed-grade.rst"
proofs-04,2026-12-25,e22dc9a,survivor proofs,,,,,,,,"make prove-survivors on the 1.3 RTL (lane accumulators with their own adders): 95, 101, 106, 109 and M105 proved equivalent, SURVIVOR PROOFS PASS in 12 min 32 s beside a sign-off run"
signoff-13,2026-12-25,d2ebc57,make signoff,15.9,0,11.0,0,0,16414,104497,"run rec13, make signoff SIGNOFF_ARGS=--record on flow-17 rebuilt from an empty build (final DEF byte-equal, sha256 f877e7c9): SIGNOFF PASS, 29 passed, goals 7 of 7 (period 0.678168 ns, power 80.448 mW, cell area 16,414 um2, hold +11.04 ps at FF); own checks 13 passed; setup +15.9/+109.8/+154.3 ps at SS/TT/FF, accumulator group +41.4 at SS; 124 min in all at -j 7"
slack13,2026-12-25,b9c247b,endpoint slack,15.7,,,,,,,"make endpoint-slack SLACK_MAX=100 on flow-17 as rebuilt by sign-off run rec13: 0 failing endpoints, 3,567 within 100 ps; worst by class quantizer +15.7, lane stage 2 +20.1, input port +21.5, lane stage 1 +23.3, normalizer and divider +29.2, accumulator self-loop +41.1; no accumulator cross path; runs/release-04.rst"
signoff-14,2026-12-25,b9c247b,make release,15.9,0,11.0,0,0,16414,104497,"release run rel5 on a fresh clone, release 1.3: SIGNOFF PASS under --release, 30 passed, goals 7 of 7, record 18 of 18; own checks 13 passed; synthesized netlist, final DEF and final netlist byte-equal to rec13's; 121 min 32 s (flow 27 min 2 s beside CI, sign-off 82 min 22 s, own checks 11 min 42 s); runs/release-04.rst"
ci-08,2026-12-25,c9d090b,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside release run rel5: 20 passed, 0 failed in 46 min 22 s, over the 40-minute bar under that load; route 1,283 s, mutants 675 s, early 556 s, accumulator loops 505 s"
ci-09,2026-12-25,884a1df,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine: 20 passed, 0 failed in 37 min 55 s; route 1,026 s, mutants 646 s, early 473 s, accumulator loops 434 s at the end of the layout lane"
ci-10,2026-12-25,40f6411,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine, with the accumulator-loop trace beside the layout lane: 20 passed, 0 failed in 27 min 50 s; route 937 s, mutants 630 s, accumulator loops 467 s, early 451 s"
clock-01,2026-12-25,d8fd44f,clock tree study,15.9,,11.2,,,,,"make clock-tree on flow-17 (release 1.3) at SS and FF, power split from sign-off run rec13: 12 buffers and 2 gates to the latest clk register (402.4 ps at SS); 327 buffers above 784 leaves draw 2.36 of the 5.97 mW clock group, 0.50 mW in balance-only buffers; clock-power target 4.79 mW; apb_clk four levels, 101.9 ps; early sign-off run 500 s for 1.2 and 514 s for 1.3 on this machine; runs/clock-01.rst"
flow-18,2026-12-25,bf30469,final,-59.6,-531.5,-19.2,0,,,,"planned tree attempt 1, an uncommitted draft of flow/cts_planned.tcl with levels under each gate and 150 um spans: tree stage 304.0 ps mean clk arrival at SS; final 322.7 ps, skew 70.2, 175.7 ps of slew at the root net's far pin, est_valid into the word register -59.6 ps; SLVT 20.2%, 2,788 hold cells; runs/clock-02.rst"
flow-19,2026-12-25,26a534e,final,8.5,0,1.0,0,,,,"planned tree attempt 3, the script and settings that 26a534e committed, run just before that commit (builder subtrees under a planned trunk, root and spine), 15 min 3 s: final 359.9 ps mean clk arrival at SS (1.3: 387.0), skew 32.9, apb_clk 68.6 ps, 56.6 ps of slew at the root net's far pin; setup +8.5 ps (SRAM input), hold +1.0 ps at FF (est_data into the word register); SLVT 22.7%, 2,041 hold cells; runs/clock-02.rst"
tree-04,2026-12-25,c712e03,clock tree,,,,,,,,"planned tree attempts 2 and 4 at the tree stage only: levels with 100 um spans and feeds, target 332.3 ps, spread 90.1, three gates without a slew-keeping tap; unit gates copied by region of 120 um (43 copies), 327.6 ps mean, 27.1 spread, 67.6 ps on the root net; runs/clock-02.rst"
ci-11,2026-12-25,26a534e,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside tree trials and a power sign-off run: 20 passed, 0 failed in 26 min 52 s; route 858 s, mutants 640 s, early 419 s, accumulator loops 428 s"
power-planned,2026-12-25,d3dd505,power,,,,,,,,"signoff run --only power on the layout of flow-19 (planned tree attempt 3), 20 min 55 s: 81.70 mW on the workload at TT (1.3: 80.45), clock group 7.166 mW (1.3: 5.965), of which 1.240 mW in 129 balance-only buffers; leakage 2.21 mW; runs/clock-02.rst"
ci-12,2026-12-25,d3dd505,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, beside tree trials: 20 passed, 0 failed in 29 min 14 s; route 990 s, mutants 639 s, accumulator loops 457 s, early 451 s; clock check OPEN with the four pending rows; final DEF f877e7c9, equal to release 1.3's"
open14,2026-12-25,d3dd505,make signoff,15.9,0,11.0,0,0,16414,,"make signoff SIGNOFF_CORES=7 on main (release 1.3's layout, byte-equal) with the 1.4 goals and pending rows, 74 min 18 s: SIGNOFF OPEN, 29 passed, open: goals (power_mw 80.448 over 80.4, listed); own checks 14 passed, the clock check and the clock-power check open on their listed rows (387.0 ps, 101.9 ps, 5.965 mW)"
ci-13,2026-12-25,a0ab605,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine: 20 passed, 0 failed in 25 min 54 s; route 869 s, mutants 616 s, early 404 s, accumulator loops 399 s"
flow-20,2026-12-25,86da5b2,layout,18.5,0,10.9,,0,,,"make final from flow-17's placement, 12 min 34 s on 8 threads: apb_clk tree of two levels (57.8 ps at SS, 1.3: 101.9) and leakage recovery stage 11.2 (12,592 cells SLVT to LVT, SLVT 12.0% of the final layout, leakage at SS 4.247 to 3.721 mW by the stage's sum); clk 386.6 ps mean, skew 28.6, slew 41.9; setup SS clk +18.5, accumulator +36.3; hold FF +10.9; hold cells 1,350; own checks 13 passed with the clock check open on the listed clk mean (6 min 51 s); final DEF f51babc7; runs/flow-20-leakage.rst"
power20,2026-12-25,86da5b2,power,,,,,,,,"signoff run --only power -j 4 on flow-20, 17 min 43 s: 80.155 mW on the workload at TT (1.3: 80.448): SRAM 49.343, sequential 12.156, clock 5.938, combinational 12.718, leakage 2.094; runs/flow-20-leakage.rst"
tree-05,2026-12-25,f9a0a56,clock tree,,,,,,,,"tree stage of flow-20 with CTS_GATE_REGION_SPAN 120/90/60/40 um (43/75/140/225 unit-gate copies): mean clk at SS 385.7/369.3/398.6/387.5 ps against 401.9 without; mean subtree 129/121/114/108 ps against 196, builder's top 10 levels at 90 um; runs/clock-03.rst"
tree-06,2026-12-25,1c3f396,clock tree,,,,,,,,"tree stage, CLOCK_TREE=planned with 90 um regions: target 326.2 ps (75 copies, 201 pads); with CLOCK_REGION_GROUPS=1 303.3 ps (126 copies, 171 pads); both stopped after 20 gates found no tap within the slew target; runs/clock-03.rst"
rec14,2026-12-25,27f2af9,make signoff,18.5,0,10.9,0,0,16390,,"make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7 on main (layout flow-20), 65 min 1 s: SIGNOFF PASS, 29 passed, goals 7 of 7 (power 80.155 mW, cell area 16,390 um2, hold +10.9 ps at FF in func and shift), setup func SS/TT/FF +18.5/+112.1/+157.0 ps, IR 1.00%; figures written to runs/signoff.csv; own checks 14 passed, the clock check and the clock-power check open on their two listed rows; runs/flow-20-leakage.rst"
ci-14,2026-12-25,0442862,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine: 20 passed, 0 failed in 25 min 55 s; route 912 s, mutants 606 s, accumulator loops 388 s, early 377 s; clock check OPEN on the two pending rows; final DEF f51babc7, equal to flow-20's"
tree-07,2026-12-25,a4b94a3,clock tree,,,,,,,,"tree stage of flow-20 with CTS_STUDY_ONE_GATE_LEVEL=1 (group gates on the clk pin, not the RTL) and unit-gate copies by 0/90/60 um: mean clk at SS 369.8/343.2/362.5 ps; deepest subtree 191.5/90.0/87.1 ps; the builder's top reaches the gates at 187-339/219-317/237-355 ps; runs/clock-03.rst"
ci-15,2026-12-26,d33051e,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine: 20 passed, 0 failed in 26 min 40 s; final DEF f51babc7, equal to flow-20's with the tree-stage study options off"
flow-21,2026-12-26,5c75388,layout,13.2,0,11.1,0,0,16424,93463,"make final from an empty build folder, 8 min 38 s on 8 threads: full layout of the event-channel RTL with flow-20's settings; synthesis 93,463 cells; setup SS clk +13.2, accumulator +32.8; hold FF +11.1; clk mean SS/TT/FF 385.1/295.4/245.9 ps, skew 28.5, slew 49.3 at SS; apb_clk 58.0; leakage recovery 9,069 cells to LVT, SLVT 11.5%; hold cells 1,479; global route overflow 0, router violations 0; final DEF d38ec7b6; runs/flow-21-event-channel.rst"
trial15,2026-12-26,5c75388,make signoff,13.2,0,11.1,0,0,16424,,"make signoff SIGNOFF_CORES=7 on flow-21, 48 min 5 s: SIGNOFF FAIL, 27 passed; failed lock (top-level bench edited at the time), rebuilt (views not yet renewed), record (excepted endpoints 248 against 176, the new held event bits); power 80.233 mW, crossings 7 of 7; own checks 14 passed; runs/flow-21-event-channel.rst"
rec15,2026-12-26,56f4d54,make signoff,13.2,0,11.1,0,0,16424,,"make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7 on main (layout flow-21), 43 min 4 s: SIGNOFF PASS, 29 passed, goals 7 of 7 (power 80.233 mW, clock group 5.863, leakage 2.091; cell area 16,424 um2; hold +11.1 ps at FF in func and shift), setup func SS/TT/FF +13.2/+111.9/+157.1 ps, crossings 7 of 7, mutants 27 of 30 and 16 of 20, IR 1.13%; own checks 14 passed, clock and clock-power open on the listed rows; runs/flow-21-event-channel.rst"
ci-16,2026-12-26,568423f,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine: 22 passed, 0 failed in 16 min 35 s, with the control and event unit benches (54 s and 5 s); route 603 s, mutants 554 s, accumulator loops 268 s, early 219 s; final DEF d38ec7b6, equal to flow-21's"
ci-17,2026-12-26,c71fd7f,landing checks,,,,,,,,"dry run of .ci/run on a clean clone with an empty HOME, alone on the machine: 22 passed, 0 failed in 17 min 7 s (1027 s of checks); route 594 s, mutants 560 s, accumulator loops 262 s, early 230 s; final DEF d38ec7b6, equal to flow-21's"
