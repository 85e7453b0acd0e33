run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth-01,2026-12-23,889f6f9,synthesis,9,0,,,,39120.1,140028,"LANES=8, first full count (RTL of 22:13, uncommitted); 20796 registers; slack is the estimate of the layout"
synth-02,2026-12-23,889f6f9,synthesis,15,0,,,,36859.4,123236,"LANES=4 of the sweep (RTL of 22:25); SLVT 8.1%"
synth-03,2026-12-23,889f6f9,synthesis,16,0,,,,37943.2,132483,"LANES=5 of the sweep; SLVT 10.0%"
synth-04,2026-12-23,889f6f9,synthesis,25,0,,,,38726.9,137983,"LANES=6 of the sweep; SLVT 9.2%"
synth-05,2026-12-23,889f6f9,synthesis,6,0,,,,39501.7,143046,"LANES=7 of the sweep; SLVT 9.8%"
synth-06,2026-12-23,889f6f9,synthesis,16,0,,,,40721.9,152159,"LANES=8 of the sweep; SLVT 9.3%"
synth-07,2026-12-23,889f6f9,synthesis,17,0,,,,36586.0,120662,"LANES=4, chosen; netlist for layout in build/flow/synth; SLVT 7.5%; early sign-off PARTIAL with sdc, constrained, exceptions passed"
