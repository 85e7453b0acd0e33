Planned clock tree: four attempts at 300 ps
===========================================

The plan of run clock-01 was built as ``flow/cts_planned.tcl`` and tried in
four forms. Each was judged at the tree stage on the placement estimate, and
the two that looked sound there were routed to the final layout (``make
final CLOCK_TREE=planned``). All figures are the flow's own: placement
estimate at the tree stage, extraction of the routed layout, and ``make
check-clocks`` on the final layout. None of the three is the flow's tree: main
keeps the tree builder's tree of release 1.3 (``CLOCK_TREE = builder``), and the
misses stand in ``signoff/pending``.

.. code-block:: text

   clk at SS, ps                    tree stage              final layout
                              mean  spread  slew    mean  min..max      skew  slew   setup  hold FF
   1.3, tree builder (flow-17) 401.9   24.6  38.6   387.0  371.3..402.4  31.1  41.2   +15.9  +11.4
   1 levels, 150 um (flow-18)  304.0   54.6  ~45    322.7  293.4..363.6  70.2 175.7   -59.6  -19.2
   2 levels, 100 um and feeds  345.4   90.1  69.7   not routed
   3 builder below, planned
     above (flow-19)           353.3   34.7  45.6   359.9  342.4..375.3  32.9  56.6    +8.5   +1.0
   4 as 3, unit gates copied
     by region of 120 um       327.6   27.1  67.6   not routed

   apb_clk at SS: 1.3 101.9, attempts 1 and 3 68.1 and 68.6 (two levels: a root and four leaves)

Slew is the worst pin of the tree, setup the worst ``clk`` endpoint in
``func`` at SS, hold at FF, each after the routed hold repair.

Attempt 1: levels built under each gate
---------------------------------------

Every gate stands at the centroid of its loads, drives one ``BUFx24`` beside
it, and the registers below take leaves of 32 within 50 um and branch levels
of 8 within 150 um; group gates hang on their unit's taps, with stages in
front of the unit's own registers where a group is deeper. At the tree stage
this was the shallowest tree, 304.0 ps, 98 ps under the builder's. Routed, the
long upper nets told another story:

.. code-block:: text

   clkbuf_root_876  BUFx24  5 loads, 481.8 um of M6 and M7   slew at the far pin 172.1 ps (TT)
   FAIL func typical clk: clock-path slew 172.1 ps over 50.0 ps at clkbuf_branch_899/A on net clknet_root_876
   FAIL func typical clk: latest flop from the mean 40.6 ps over 30.0 ps

The estimate had read 45 ps at the root's output pin, but a 150 um branch of
M7 at the default width (12.5 ohm/um) gives its far pin about 75 ps of Elmore
delay. The wide rule did not help: the router wrote all 15,137 um of the
rule's wire as taper, at the default width. The far ends of the unit trees
arrived late and unevenly, the ingress word register and the packer's output
register early, and ``est_valid`` missed by 59.6 ps. Cause: a span of 150 um
per net is too long for any buffer at SS.

Attempt 2: levels with 100 um reach and feeds
---------------------------------------------

The same levels with spans of 100 um, a tap slew check over every pin of the
net, and repeaters every 60 um where a gate could reach no early tap. The
shorter spans add a level to the large units, and the group gates of the
quantizer and the covariance engine, which lie 100 to 135 um from their unit
gate, needed feeds. At the tree stage the target rose to 332 ps, three gates
found no tap that kept the slew, and the register spread grew to 90 ps. It was
not routed. Cause: the nested gates of the two largest units lie far from the
unit gate, and each level of feed or padding adds 25 to 35 ps.

Attempt 3: the builder below the unit gates, the plan above
-----------------------------------------------------------

The tree builder builds the whole clock, which balances the nested gates at
the registers, and the 85 buffers above the 25 gates and 6 synchronizers are
taken off. A trunk of 3 ``BUFx24`` every 80 um brings ``clk`` to a root at the
registers' centroid (148.5, 107.8), a spine repeater runs 80 um east of it,
the deepest gates hang on the trunk, the root and the spine, the others on a
branch level with ``BUFx4f`` pads, and the leaves are sized to land at the
mean. The earliest landing of each unit's registers set the target:

.. code-block:: text

   earliest landing of u_gate_quant.u_icg     347.2 ps   (sets the target)
   earliest landing of u_gate_cov.u_icg       320.6 ps
   earliest landing of u_gate_ingress.u_icg   309.0 ps
   earliest landing of u_gate_lanes.u_icg     267.1 ps

The routed layout keeps the balance (skew 32.9 ps, every register within 17.5
ps of the mean, SRAM leads 45.6 to 58.3 ps, apb_clk 68.6 ps), but the mean is
359.9 ps, 27 ps under 1.3's, and three bounds fail:

* the root's net reads 56.6 ps at SS at its far pin (``clkbuf_branch_71/A``);
* setup +8.5 ps, from ``u_cov.write_select`` into a covariance bank, whose
  lead of 58 ps is taken from the path (1.3: +15.9 ps);
* hold +1.0 ps at FF from ``est_data`` into the ingress word register, which
  the routed hold repair left short for its setup at SS; SLVT 22.7% and 2,041
  hold cells against 22.1% and 1,429.

Cause: below the gates, the builder's subtrees are as deep as in 1.3
(quantizer 200 ps, covariance 210 ps from the gate's clock pin), so the top
can win only the 85 buffers above the gates.

Worst path of each path group at SS on the final layout (flow's extraction),
and the stage-by-stage path to its latest register:

.. code-block:: text

   group         worst    path
   clk           +8.5     u_cov.write_select[1] -> gen_cov_bank[1].u_cov_bank.u_macro (SRAM input)
   accumulator   +33.2    gen_lane[1].u_lane.acc_b[40] -> gen_lane[1].u_lane.acc_b[76]
   path delay    +191.4   u_apb.cfg_step[2] -> scan_out[6]
   apb_clk       +4496.6  apb_paddr[9] -> u_apb.prdata[1]

   clk, latest register u_eigen.normalizer.select[25]/CLK: 375.3 ps (SS)
   stage                    cell                 arrival  cell_ps  wire_ps  slew_ps  wire_um
   clk (port)               -                        0.0        -     13.2     27.3     74.7
   clkbuf_trunk_1           BUFx24_ASAP7_75t_SL     40.1     26.9      8.1     18.5     71.3
   clkbuf_trunk_2           BUFx24_ASAP7_75t_SL     75.4     27.1      9.9     23.9    124.0
   clkbuf_pad_105 .. _110   6 x BUFx4f_ASAP7_75t_SL 174.7  13.7-19.1   0.1    8.0-10.6       -
   u_gate_eigen.u_icg       ICGx2_ASAP7_75t_L      196.1     21.2      0.4     22.6      3.2
   clkbuf_0__020135_        BUFx24_ASAP7_75t_SL    221.9     25.4      5.4     19.7     90.9
   clkbuf_2_0__f__020135_   BUFx12_ASAP7_75t_SL    254.7     27.3      2.3     22.1     52.6
   clkbuf_leaf_2__020135_   BUFx8_ASAP7_75t_SL     286.3     29.4      3.3     27.6     50.9
   clkbuf_leaf_7__020135_   BUFx24_ASAP7_75t_SL    313.7     24.1      0.4     14.5      3.9
   u_eigen.normalizer.u_gate_select.u_icg ICGx2    341.1     27.0      0.4     35.3      8.5
   clkbuf_leaf_2__020150_   BUFx8_ASAP7_75t_SL     373.6     32.1      1.7     27.6     26.2

Its power was measured with the sign-off command's power check alone on this
layout (``signoff run ... --only power -D flow=build/flow19``, run
power-planned, 20 min 55 s), on the workload at TT, and split by
``scripts/clock_power_split.py``:

.. code-block:: text

   clock group, mW               1.3 (rec13)   attempt 3 (power-planned)
   leaf buffers                  3.530 (784)   3.815 (875)
   upper buffers, fanout         1.329 (223)   1.842 (217)
   upper buffers, distance       0.523  (38)   0.185  (18)
   balance-only buffers          0.504  (66)   1.240 (129)
   gates                         0.067  (69)   0.077  (69)
   clock group                   5.965         7.166
   block                        80.45         81.70    (leakage 2.19 and 2.21)

The tree is 1.2 mW dearer, not cheaper. The pads sit on the free-running
nets above the gates, so each ``BUFx4f`` of a pad chain switches every cycle
(about 10 uW at 1474.56 MHz), and the leaf trim and the ``BUFx24`` and
``BUFx16f`` branches raise the internal power of the rest. A tree that meets
the clock-power target must balance below the gates, where the clock is gated,
or by the placement of the taps rather than by pads.

Attempt 4: regional copies of the unit gates
--------------------------------------------

As attempt 3, with each unit gate whose loads span more than
``CLOCK_REGION_SPAN`` copied once for each region that fits, all copies on
the same enable and test inputs, as the SRAM gates are copied since 1.2. With
regions of 120 um nine of the eleven unit gates became 52 (43 copies; 14 for
the quantizer, 10 for the covariance engine): the subtrees
under them are local, the target fell to 323.0 ps and the registers spread 27.1
ps at the tree stage. But the top now has about 70 loads, and the root's net
reached 264.6 um and 67.6 ps at its far pins. With regions of 100 um (65
copies) the target was 305.3 ps, and 12 gates found no tap that kept the
slew. Feeding the branch level from the nearest trunk, root or spine net
instead of the root loaded those nets and took the target to 380 to 387 ps.
A spine north and south of the root as well (``CLOCK_SPINE = cross``, two
more repeaters) gave early taps closer to the copies but loaded them: 316.2 ps
with copies by 100 um, and 356.3 ps without copies against 347.2 with the
east spine alone; with the copies the retune then stopped on a pin left
without a driver. Not routed. Cause: each copy shortens its subtree, but the
top must then reach three times the gates, and one more level there costs
what the copies gained.

Pads below the gates (tree stage only)
--------------------------------------

Since the pads of attempt 3 switch every cycle, ``CLOCK_PADS = below`` keeps
each gate on its branch buffer, or on its early tap where the branch lands it
late, and pads below the gate instead, where the clock runs only while the
gate is open. At the tree stage it needed 161 pads, and the pad chains drive
the builder's first subtree buffer, which may stand up to about 90 um from
the gate: 119.2 ps of slew, the quantizer's registers 60 ps late after the
retune, 367.3 ps of mean arrival and 88.1 ps of spread. Not routed; the
option stays off (``above``).

What the attempts show
----------------------

The 300 ps target needs subtrees under the large unit gates about 50 ps
shallower than the tree builder's, with every net of them short enough for
SS. The unit gates of ``u_cov`` and ``u_quant`` each clock registers spread
over two thirds of the die and several group gates 100 um or more away; from
one gate cell there is no short way to all of them. A copy of such a gate for
each region, fed from the trunk, would give each region a local subtree, and
was attempt 4; the tree builder's own ``-clone_clock_gates`` changed nothing
at the tree stage (353.3 ps, as attempt 3). What the copies still need is a
top of two short levels, an H-tree of ``BUFx24`` over the die from the root
with the copies hung on its last level, sized for the 70 loads.

The checks of 1.4 on bad inputs
-------------------------------

Each bound added for 1.4 was seen to fail once on an input that breaks it:

.. code-block:: text

   clock check on flow-17's reports, without pending rows:
     FAIL func slow clk: mean flop arrival 387.0 ps over 300.0 ps at the flops
     FAIL func slow apb_clk: mean flop arrival 101.9 ps over 70.0 ps at the flops
   clock check on attempt 1 (flow-18):
     FAIL func typical clk: latest flop from the mean 40.6 ps over 30.0 ps at the flop mean
   clock check on flow-17's reports with a pending row for a bound that is met:
     FAIL pending row clock-register-offset lists a bound that is met or not checked: remove the row
   SLVT share of attempt 3's final layout (make check-vt):
     FAIL: SLVT share 22.7% of 113341 cells, limit 22.1%
   clock power on sign-off run rec13, and on a missing report:
     CLOCK POWER FAIL: clock group 5.965 mW over 4.790 mW
     CLOCK POWER FAIL: missing /nonexist.json

With the four rows of ``signoff/pending``, the clock check on main's layout
(1.3's) reads ``CLOCK CHECK OPEN: 4 of 50 bounds exceeded, each listed in
signoff/pending`` (landing checks ci-12). ``make signoff`` on main (sign-off
run open14, 74 min 18 s) gives ``SIGNOFF OPEN serpens_csi (not signed off):
29 passed; open: goals``, the power goal's 80.448 mW being the one listed
miss, and 14 own checks passed, the clock and clock-power checks open on their
rows.
