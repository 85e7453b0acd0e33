Speed grade study: release 1.2 at 678.168 ps
============================================

Before any change for the 1474.56 MHz grade, we timed the routed layout of
release 1.2 (run flow-16, ``build/flow6``) at the slow corner with the 1.3
constraints (commit d86df03: ``clk`` at 678.168 ps, the half-period budgets at
339.084 ps, the crossing bound at one period) and nothing else changed.

* Sign-off ``--only timing`` on that layout (run speed01-timing): setup
  -45.2 ps in ``func`` at SS, hold +11.07 ps at FF, unchanged.
* ``make endpoint-slack FLOW_DIR=build/flow6 SLACK_MAX=100`` (the flow's own
  extraction and timer): 1,375 failing endpoints, worst -45.3 ps, all
  ``clk`` to ``clk``. The crossings (``path delay``) and the ``apb_clk``
  paths keep over 100 ps.

Failing endpoints by class
--------------------------

The classes sort each endpoint by where its worst path starts and ends
(``scripts/slack_classes.py``). Counts are endpoints, slack in ps at SS.

.. code-block:: text

   class                                fail   worst   -60..-40 -40..-20 -20..0  0..20  20..40
   quantizer                             532   -45.3         25      301    206    283     145
   normalizer and divider                 87   -42.4          2       43     42     32      34
   input port                            124   -41.8          1       76     47     78      86
   lane stage 1 (broadcast operand)      274   -40.3          2       34    238    402     187
   covariance engine                      35   -39.6          0       13     22      6       6
   lane stage 2 (product)                 78   -36.1          0       30     48     36      22
   energy and port select                 33   -36.0          0        8     25     32      77
   lane products and sums into engines   118   -30.6          0       19     99    144     190
   accumulator cross A/B                  26   -30.0          0        6     20     54      75
   core reset fanout                      53   -24.0          0        4     49     80     126
   accumulator self-loop                  12   -22.0          0        3      9     26      52
   eigen engine                            2   -16.1          0        0      2     10      90
   gate enable                             1   -13.4          0        0      1      0       1
   SRAM inputs                             0   +12.2
   wideband power                          0   +22.6
   SRAM gate enable                        0   +26.9
   output port                             0   +69.0
   packer                                  0   +87.7

No SRAM read into the lanes or the engines, no output port and no crossing
comes within 100 ps of failing. The failures are not a few deep paths: every
class that 1.2's repair had brought to just above zero at 739.82 ps now
misses by about the 61.65 ps that the period lost, less what it had in hand.

Composition of the worst path of each class
-------------------------------------------

``scripts/path_composition.py`` on the expanded reports (ps, SS; launch and
capture are the clock arrivals at the two registers, capture less the period;
crpr is the reconvergence credit).

.. code-block:: text

   class                          slack  launch capture  crpr  setup  clk-q  cells  wires stages
   quantizer                      -45.3   409.3   353.1  35.6  -26.2   86.4  562.5    5.7     21
   normalizer and divider         -42.4   416.3   363.6  24.9  -23.4   75.2  566.9    5.1     17
   input port (296 ps outside)    -41.8    port   368.3   0.0  -18.1    0.0  324.6   12.7     11
   lane stage 1 (broadcast)       -40.3   416.9   365.6  17.8  -33.5   76.6  539.9   13.1     14
   covariance engine              -39.6   420.5   368.3  26.4  -18.5   74.6  574.0    2.8     23
   lane stage 2 (product)         -36.1   416.0   366.4  40.1  -17.8   80.1  580.3    4.5     18
   accumulator cross A/B          -30.0   423.7   371.4  39.5  -24.0   80.6  550.1   18.8     14
   accumulator self-loop          -22.0   423.7   372.0  47.2  -24.3   80.6  550.1   18.8     14
   gate enable                    -13.4   413.2   297.7  31.5  -53.7   74.5  424.3   32.9     12

Three parts recur in every class. The clock reaches the registers about
410 ps after the port, through seven buffer levels, a unit gate and five to
six levels below it, so the 5% derates cost 10 to 30 ps on the part that
launch and capture do not share (launch less capture less credit: 12.7 ps on
the quantizer path, 33.5 ps on lane stage 1, whose clocks part below the
first four levels). The scan flops' clock-to-output is 75 to 86 ps, mostly
SDFHx1 in LVT, and their setup grows to 33 ps behind a slow full-adder output
(81.6 ps slew at lane stage 1's D pin). Wire delay is small everywhere (2 to
33 ps), so placement is not the cause, and the logic itself (14 to 23 stages,
540 to 580 ps) is mapped mostly in LVT: the layout had 12.3% SLVT cells
against a cap of 32%.

Worst path of lane stage 1, the broadcast operand from the covariance unit
into lane 3's Booth rows:

.. code-block:: text

   416.9 ^ u_cov.lane_b_own[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   493.5 v u_cov.lane_b_own[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
   553.3 ^ _109668_/Y (INVx8_ASAP7_75t_L)                 fanout 33
   645.9 v rebuffer7439/Y (BUFx3_ASAP7_75t_L)             fanout 24
   925.7 ^ _148961_/CON (FAx1_ASAP7_75t_SL)               slew 175.0
  1046.4 ^ gen_lane[3].u_lane.rows_rr[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
          clock reconvergence pessimism   17.8
          library setup time             -33.5
          slack                          -40.3 (VIOLATED)

The ready ports (DR-18) have 345 ps of the period, less 22 ps of
uncertainty. ``ports.rpt`` of the same run: ``rpt_ready`` into the packer's
output register misses by 15.0 ps (``u_packer.output_data[39]``), and
``est_ready``, driven from the core reset, keeps +51.7 ps. ``est_valid``
into the ingress word register is the worst input at -41.8 ps, with 296 ps
outside.

Why the accumulator group fell from +71.6 to +35.0 ps
------------------------------------------------------

The same study on release 1.0's layout (run flow-15, ``build/flow5``), timed
with the same 1.3 constraints, puts the two in one table:

.. list-table:: Worst accumulator paths at 678.168 ps, SS (ps)
   :header-rows: 1

   * - layout
     - self-loop
     - cross A/B
     - credit self / cross
     - clock-to-output
     - setup
     - cells and wires
   * - 1.0 (flow-15), one unit clock
     - +9.6
     - +10.0
     - 31.7 / 31.7
     - 73.3
     - 16.2
     - 550.0
   * - 1.2 (flow-16), gates ``u_gate_acc_a`` and ``u_gate_acc_b``
     - -22.0
     - -30.0
     - 47.2 / 39.5
     - 80.6
     - 24.3
     - 568.9

Two causes add up, and neither record of 1.2 stated them:

* The cross paths from ``acc_a`` into ``acc_b`` and back pass two gated
  leaves. Their launch and capture clocks part at ``u_gate_lanes``, so they
  get 7.7 ps less reconvergence credit than the self-loop through the same
  logic. In 1.2 the group's worst path is such a cross path (26 failing
  endpoints at 678.168 ps against 12 self-loops), although acc_a is clocked
  only when ``sel_2`` is low and a load takes the term alone, so these paths
  never carry data.
* The self-loops themselves lost 31.6 ps in their data path: 18.9 ps in the
  select and 40-bit adder, 7.3 ps of clock-to-output and 8.1 ps of setup,
  against 2.9 ps won on the clock. With the enables gone into clock gates
  the loop had slack at 739.82 ps in every 1.2 stage, so neither synthesis
  nor repair spent speed on it, and it kept small LVT cells.

Power at the faster clock
-------------------------

Sign-off ``--only power`` on the same layout with the 1.3 constraints and
``design.json`` (run speed01-power, ``-D flow=build/flow6``) runs the same
workload cycles in 33.7 us instead of 36.7 us: 79.27 mW at TT against 76.71 mW
at 739.82 ps (sign-off run rec12). SRAM 49.34 mW (of it the limits' fixed
46.0), sequential 12.23, clock 5.79, combinational 11.92, leakage 2.04. The
activity comes from the current RTL, whose lane adders differ (DR-17), with
the same registers. That leaves 4.2 mW under the 83.5 mW goal for faster
cells and the second adder of each accumulator.

Fixes by class, before any change
---------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - fix, in the order of the plan
     - expected gain
   * - every class
     - Vt and sizing on the failing cells by the flow's own repair at the new
       period, from 12.3% SLVT up to the 32% cap, with faster flops where the
       clock-to-output binds
     - 40 to 60 ps: an SLVT twin is 20 to 30% faster at SS, and the logic
       is 540 to 580 ps deep
   * - accumulator cross A/B
     - each accumulator adds only into itself (DR-17), so the paths leave
       the design
     - the group becomes its self-loops, -22.0 ps before repair
   * - lane stage 1 and the normalizer (DR-19)
     - no stage in the iteration loop: both miss by no more than the
       quantizer, which lies outside it, so Vt and sizing are tried first on
       the netlist with DR-17 alone; a register at each lane's operand input
       stays the first candidate if they do not close
     - as every class
   * - input port (``est_valid`` into the word register)
     - the ingress registers are clocked 46 ps before the mean arrival that
       the budget counts from; sizing of the enable fanout
     - as every class
   * - clock tree
     - held back: insertion (410 ps) and levels cost 10 to 35 ps a path, but a
       new tree moves every hold path and the port-register skew; only if
       Vt and sizing leave misses
     - up to 20 ps

The stage decision (DR-19) was taken here: the iteration loop keeps 21
cycles and takes no stage, and the first layout at the new period is built
on the netlist with the DR-17 change alone (``runs/flow-17-speed-grade.rst``).
