Clock tree study: the 1.3 tree before any change
================================================

Before the tree of release 1.4 was designed, we measured the one that the
tree builder gave release 1.3 (run flow-17, as rebuilt by sign-off run rec13,
final DEF f877e7c9). ``make clock-tree`` reads the routed layout with the
flow's own extraction, one corner a session, and writes every cell of the two
trees with its level, size, loads and wire (``cells.tsv``), every register and
SRAM with its arrival (``sinks.tsv``), each gate against the centroid of what
it clocks (``gates.tsv``) and the stage-by-stage path to the earliest and the
latest register (``stages.txt``). Times are at SS unless marked.

Arrival by stage
----------------

The latest ``clk`` register sits twelve buffers and two gates below the pin.
Each stage costs 25 to 31 ps of cell delay at SS and little wire delay: the
tree is deep, not slow.

.. code-block:: text

   clk, latest register gen_lane[3].u_lane.acc_a[36]/CLK: 402.4 ps (SS)
   stage                                cell                 arrival  cell_ps  wire_ps  slew_ps  wire_um
   clk (port)                           -                        0.0        -     10.3     24.1     59.6
   clkbuf_0_clk                         BUFx12_ASAP7_75t_SL     35.5     25.2      3.6     17.1     59.6
   clkbuf_1_0_0_clk                     BUFx8_ASAP7_75t_SL      64.5     25.3      4.3     20.0     57.4
   clkbuf_2_0_0_clk                     BUFx8_ASAP7_75t_SL      99.9     31.1      4.9     35.4    108.4
   clkbuf_3_1__f_clk                    BUFx8_ASAP7_75t_SL     133.6     28.8      2.8     19.0     44.6
   clkbuf_leaf_0_clk                    BUFx8_ASAP7_75t_SL     164.8     28.5      3.7     25.9     58.7
   clkbuf_leaf_1_clk                    BUFx8_ASAP7_75t_SL     192.5     23.9      0.1     13.9      0.2
   u_gate_lanes.u_icg                   ICGx2_ASAP7_75t_L      209.9     17.3      0.1     12.4      1.3
   clkbuf_0__020140_                    BUFx12_ASAP7_75t_SL    232.8     22.8      1.5     17.8     52.4
   clkbuf_2_0_0__020140_                BUFx8_ASAP7_75t_SL     259.8     25.6      1.4     19.3     36.4
   clkbuf_3_0__f__020140_               BUFx12_ASAP7_75t_SL    284.5     23.3      1.6     15.5     19.8
   clkbuf_leaf_1__020140_               BUFx12_ASAP7_75t_SL    313.9     27.8      2.7     30.7     74.5
   gen_lane[3].u_lane.u_gate_acc_a.u_icg ICGx2_ASAP7_75t_L     337.1     20.5      0.1     13.3      0.8
   clkbuf_0__020168_                    BUFx12_ASAP7_75t_SL    365.3     28.0      4.7     32.3    105.8
   clkbuf_leaf_1__020168_               BUFx8_ASAP7_75t_SL     400.3     30.3      2.1     23.2     41.0

   clk, earliest register u_quant.wideband[19]/CLK: 371.3 ps (SS), same first three stages, then
   clkbuf_3_3_0_clk 135.3, clkbuf_4_3__f_clk 163.5, clkbuf_leaf_2_clk 190.4, u_gate_quant.u_icg 207.6,
   three buffers to u_quant.u_gate_wideband.u_icg 340.7, one leaf 370.8

At FF the same two registers read 254.7 and 237.5 ps, the stages 13 to 18 ps
each. Note the leaf buffer ``clkbuf_leaf_1_clk`` that drives one gate over
0.2 um: the builder treats each gate as a sink of the tree above it, and
balances it with buffers that drive nothing away.

Cells by level, size and load
-----------------------------

A buffer drives fanout when it has two loads or more, distance when its one
load is 30 um or more away, and otherwise only adds delay (balance-only).

.. code-block:: text

   gate depth  part                  cells  masters              mean loads  mean wire  levels
   0 (pin)     balance-only            41   36 BUFx8, 5 BUFx12          1.0      5.8 um   5-14
   0           distance                27   5 BUFx8, 22 BUFx12          1.0     50.2 um   1-12
   0           fanout                  19   16 BUFx8, 3 BUFx12          2.5     32.1 um   3-14
   1 (unit)    balance-only            21   20 BUFx8, 1 BUFx12          1.0      6.9 um   9-13
   1           distance                10   9 BUFx8, 1 BUFx12           1.0     42.8 um   8-12
   1           fanout                 116   80 BUFx8, 36 BUFx12         3.8     47.0 um   7-13
   1           leaf                   303   263 BUFx8, 40 BUFx12       24.9     31.8 um  11-14
   2 (group)   balance-only / dist.     5   5 BUFx8                     1.0     --        11-14
   2           fanout                  88   30 BUFx8, 58 BUFx12         5.9     60.8 um  11-14
   2           leaf                   477   464 BUFx8, 13 BUFx12       21.3     26.3 um  13-15
   apb_clk     root, upper, leaves  1, 3, 9 BUFx12 and BUFx8        1, 2-4.5, 10.8   12-39 um   4 levels

The 25 gates and 6 synchronizer flops on the pin's own net take 87 buffers,
41 of them balance-only. Leaves carry 21 to 25 registers on average, at most
41, against the 32 or more that a ``BUFx12`` drives within the slew bound.

Gates against their loads
-------------------------

Group gates sit by their registers (median 1.9 um from the centroid of their
loads, at most 28.1 um). Unit gates do not: the ingress gate is 92.5 um from
its loads' centroid, the lane gate 63.1, the energy gate 48.7, the quantizer
gate 44.0 and the covariance gate 33.2. The subtrees they drive span most of
the die (lanes 217 x 99 um, covariance 211 x 177 um, quantizer 211 x 170 um),
so a unit gate's own subtree needs two or three levels wherever it stands.

Below its gate, the covariance subtree is 218.6 ps deep at SS (gate, four
buffers, a group gate, three buffers), lanes 198.9, quantizer 193.5, eigen
181.4, ingress 176.3, energy 162.0, select 111.4, ctrl 82.1, packer 75.7 and
each SRAM gate about 50. The pin's net then spends 167 ps to reach the
covariance gate (four buffers), and pads the other gates with the
balance-only chains above.

Power of the tree
-----------------

``scripts/clock_power_split.py`` joins the tree's cells with sign-off run
rec13's power of each instance (workload, TT, 33.7 us). Their sum is the
power report's clock group exactly. pins and wires split each cell's
switching power by the pin and wire capacitance of the net it drives.

.. code-block:: text

   clock    part                        cells  internal     pins    wires  leakage    total (mW)
   clk      leaf buffers                  784     1.321    1.594    0.583    0.032    3.530
   clk      upper buffers, fanout         223     0.710    0.224    0.385    0.010    1.329
   clk      upper buffers, distance        38     0.338    0.034    0.149    0.001    0.523
   clk      balance-only buffers           66     0.428    0.045    0.029    0.002    0.504
   clk      gates                          69     0.054    0.010    0.003    0.000    0.067
   apb_clk  all                            13     0.008    0.003    0.001    0.000    0.012
   sum of the tree cells 5.965 mW; the power report's clock group 5.965 mW

The registers' clock pins take 1.59 mW through the leaf nets, the leaf
buffers' own switching 1.32 mW, and the leaf wires 0.58 mW. Above the leaves,
the buffers draw 2.36 mW, of which 0.50 mW in balance-only buffers. That is
well above the 1.0 mW that the review estimated from release 1.0's split
(DR-22), because the 1.3 tree has 327 buffers above its 784 leaves.

**Clock-power target of 1.4, fixed here before any change:** 5.965 mW less
half of the 2.357 mW above the leaves, so **4.79 mW** or less for the clock
group at TT on the workload, read from the sign-off run's power report. The
block's power stays at most 80.4 mW.

Why ``apb_clk`` grew
--------------------

The SS timing view gives ``apb_clk`` an insertion of 61.6 ps in releases 1.0
and 1.1, 86.4 ps in 1.2 and 106.7 ps in 1.3 (first table entry of
``max_clock_tree_path``). The 1.3 tree drives its 97 registers through four
buffer levels: a root, two levels that drive one and two to five loads over
26 to 39 um, and nine ``BUFx8`` leaves of 10.8 registers on average. Four
leaves of 25 registers under one root would do. The builder sizes its levels
from the registers' spread and its 60 um wire rule, not from their count.
Release 1.2 removed ``BUFx4`` from the tree's cells, and that is the only
change of the tree settings between 1.0 and 1.3, so the +25 ps of 1.2 goes
with it; the further +20 ps of 1.3 came with the same settings on the new
placement. The view's figure is 4.8 ps above the clock check's mean of 101.9
ps because the view counts the port's driving cell.

Sign-off run time
-----------------

The sign-off command took 33 min for release 1.2's release run and 82 to 86
min for 1.3's (rec13, rel5); in CI its early run took 195 s for 1.2 (ci-07)
and 451 to 473 s for 1.3. We timed both releases' early runs on this machine
in one session, one after the other on an idle machine, each from its own
clone and build (``make place``, then the early run at ``-j 4``):

.. code-block:: text

                             1.2 (8c5ca95)   1.3 (b9c247b)
   make place                 1 min 48.0 s    1 min 57.4 s
   early run                        500 s           514 s
   early run, user CPU          20 min 49 s     20 min 47 s
   timed endpoints                 76,028          76,028
   effective func SDC        6,880 lines     6,880 lines

So 1.2 now takes as long as 1.3, and the 2.7% more cells and 45% more SLVT
of 1.3 cost 14 s. The ``sdc``, ``constrained`` and ``exceptions`` checks
share the command's timing sessions, so each reports the whole session time;
the ``exceptions`` check does not take 470 s of its own. In each session,
sourcing the SDC takes 100 to 120 s of CPU, and almost all of it is the line
``set outside [at_mean_arrival clk]``, the command's helper for port budgets
that count from the built tree (70 to 89 s alone in a session of our own).
1.2's route step also took 1,208 s here against 513 s in its CI run.

Every 1.2 time on record was taken before the machine was restarted on
25 December (10:07) and its tools installed again (10:07 to 10:10); every
1.3 time was taken after. The versions the tools print are unchanged. The
cause is therefore the machine or its installed tools, not the 1.3 layout or
constraints, and nothing in the project changes for it. The helper call is
the command's own, and the port budgets of the specification need it.

The plan and its expected gains
-------------------------------

1. Trunk from the west-edge pin to a root ``BUFx24`` at the centroid of the
   ``clk`` registers (148.5, 107.8), on M6 and M7 at twice the width and
   spacing, one repeater every 120 um (one for the 220.7 um route). Expected:
   the covariance gate fed at about 80 ps instead of 167.
2. Each gate at the centroid of its loads, one ``BUFx24`` beside it, branch
   levels of up to 8 ``BUFx16f`` within 150 um, leaves of up to 32 registers
   within 50 um on ``BUFx12f``. Levels above the leaves go on M6 and M7 under
   the same rule. Expected: 784 leaves to about 700 and 327 upper buffers to
   about 200, so about half of the 2.36 mW above the leaves.
3. Balance at the registers: group gates hang on the tap of their unit's tree
   whose arrival plus their own depth lands at their unit's register mean,
   with stages in front of the unit's own registers where a group is deeper;
   at the top, the deepest units hang on the trunk and the root, the rest on
   the taps that land them at the common target, with ``BUFx4f`` pads of
   about 14 ps. Expected: skew about 40 ps before a final trim of leaf sizes.
4. SRAM gates hang on the tap that clocks their SRAM ``SRAM_CLOCK_LEAD``
   (50 ps) ahead of the register target, each SRAM pin behind one leaf
   buffer, since its 25 fF pin is too heavy for a gate cell.
5. ``apb_clk``: a root at its registers' centroid and four leaves. Expected:
   about 65 ps instead of 101.9.
6. With the insertion about 90 ps shorter, the derates on the unshared part
   of the paths shrink, and the repair needs fewer SLVT cells.
