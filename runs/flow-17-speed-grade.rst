Layout of release 1.3 at 678.168 ps
===================================

Release 1.3 is a full layout of the 1.1 function at 1474.56 MHz, on the
frozen outline, pins, pin order, macro placement and power grid. Run flow-17
is ``make final gds views`` on the constraints of commit d86df03 and the RTL
of commit 6b50b2c, built in ``build/flow7`` in 8 min 0 s on 8 threads. After
the synthesized netlist moved into the flow folder (commit 85f75f4) the same
stages rebuilt a byte-equal final DEF (sha256 f877e7c9).

What changed
------------

* Constraints (commit d86df03): ``clk`` at 678.168 ps in ``func``, the
  half-period budgets of ``rst_n`` and the scan ports at 339.084 ps, the
  APB-to-core crossing bound at 678.168 ps, and ``design.json``'s period and
  target, so that the bench and the power run follow. Shift mode, the port
  budgets in ns, the uncertainty, the derates and the clock-path limit are
  unchanged.
* RTL (commit 6b50b2c, DR-17): each lane accumulator adds the term into
  itself with its own adder. The study of 1.2 at the new period
  (``runs/speed-01.rst``) had the group's worst path on an A-to-B cross path:

  .. code-block:: text

     423.7 ^ gen_lane[3].u_lane.acc_a[22]$_DFF_P_/CLK   (through u_gate_acc_a)
    1073.1 ^ gen_lane[3].u_lane.acc_b[36]$_DFF_P_/D
           clock reconvergence pessimism   39.5
           slack                          -30.0 (VIOLATED)

* Nothing else. The flow settings, the tree, the floorplan and the macro
  placement are 1.2's. The iteration loop takes no stage (DR-19).

Before and after
----------------

.. list-table:: Slow corner unless stated; 1.2 from sign-off run rec12, 1.2 at 678.168 ps from runs speed01-timing and speed01-power, 1.3 from sign-off run rec13 (``make signoff SIGNOFF_ARGS=--record`` on flow-17 rebuilt from an empty build)
   :header-rows: 1

   * - figure
     - 1.2 (flow-16)
     - 1.2 at 678.168 ps
     - 1.3 (flow-17)
   * - setup, ``func``
     - +16.5 ps
     - -45.2 ps
     - +15.9 ps (+109.8 at TT, +154.3 at FF)
   * - accumulator group
     - +35.0 ps (cross A/B)
     - -30.0 ps (cross A/B)
     - +41.4 ps (self-loops only)
   * - hold at FF, both modes
     - +11.1 ps
     - +11.1 ps
     - +11.0 ps (+18.9 at TT, +33.8 at SS)
   * - power on the workload, TT
     - 76.71 mW
     - 79.27 mW
     - 80.45 mW (SRAM 49.34, sequential 12.15, clock 5.97, combinational 12.99, leakage 2.19)
   * - cell area
     - 16,026.8 um2
     - the same
     - 16,414.4 um2
   * - SLVT share
     - 12.3%
     - the same
     - 22.1% (24,924 of 112,856 cells)
   * - hold cells (own count)
     - 1,471
     - the same
     - 1,429 (430 scan, 259 SRAM, 736 functional, 4 mixed)
   * - ``clk`` insertion mean, SS / FF
     - 389.7 / 249.6 ps
     - the same
     - 387.0 / 246.8 ps, skew 31.1 ps
   * - clock-path slew, SS / TT / FF
     - 41.8 / 34.6 / 32.3 ps
     - the same
     - 41.2 / 33.1 / 29.6 ps
   * - synthesized and placed cells
     - 91,346 / 101,323
     - the same
     - 92,757 / 104,497

Sign-off
--------

Run rec13 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` on
commit d2ebc57, from an empty build folder: synthesis and every layout stage
ran again and gave the same final DEF (sha256 f877e7c9), then the sign-off
command and the own checks, in 124 min in all. It gave ``SIGNOFF PASS``, 29
checks passed, goals 7 of 7, and wrote ``runs/signoff.csv`` (commit b9c247b).
The own checks passed 13 of 13.

* Goals: period 0.678168 ns (at most 0.678168), power 80.448 mW (at most
  83.5) on a workload of 33.7 us, cell area 16,414.4 um2 (at most 17,780.9),
  hold +11.04 ps at FF in both modes (at least +10).
* Setup in ``func``: +15.9, +109.8 and +154.3 ps at SS, TT and FF; shift:
  +4,293.4, +4,476.7 and +4,580.3 ps. Hold in both modes: +33.8, +18.9 and
  +11.0 ps at SS, TT and FF.
* ``clk`` mean arrival 387.1 ps at SS, skew 31.1 ps.
* Bench 16 of 16 items, coverage 99.6% of lines and 98.9% of branches,
  mutants 27 of 30 and 16 of 20 (90% and 80%), with the survivors of
  1.2's draw (16, 20, 32, 95, 101, 106, 109), each caught by an own check or
  proved equivalent (``make prove-survivors``, run proofs-04).
* Static IR drop 1.00% (6.99 mV), router violations 0, DRC 0 on the sampled
  windows, LVS pass, 92,757 synthesized and 104,497 placed cells, 62.6%
  utilization by sign-off's count, 923,405 um of wire.
* Own checks: accumulator-loop trace with self-loops alone, its group
  +89.0 ps on the netlist with ideal clocks, the ``bad_cross`` input in the
  1.2 form failing with 8 problems; iteration latency 21 cycles; SLVT 22.1%;
  1,429 hold cells (limit 5,427); clock-path slew at most 41.2 ps.

Worst path of each path group at SS
-----------------------------------

Sign-off run rec13, ``timing/func/SS/setup.rpt``: the first path of each
path group, with the launch clock pin, the data pin and the sums.

.. code-block:: text

   Path Group: clk
     0.4033 ^ u_quant.g_lane[1].u_lane.edge_small[5]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     1.0101 ^ u_quant.g_lane[1].u_lane.square_small[45]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
     1.0320 ^ u_quant.g_lane[1].u_lane.square_small[45]$_DFF_P_/CLK
     0.0391   clock reconvergence pessimism
    -0.0230   library setup time
     0.0159   slack (MET)

   Path Group: accumulator
     0.4218 ^ gen_lane[1].u_lane.acc_b[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.0130 ^ gen_lane[1].u_lane.acc_b[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.0479 ^ gen_lane[1].u_lane.acc_b[36]$_DFF_P_/CLK
     0.0521   clock reconvergence pessimism
    -0.0237   library setup time
     0.0414   slack (MET)

   Path Group: apb_clk
            apb_paddr[5] (input port clocked by apb_clk) -> u_apb.prdata[1]$_DFFE_PP_/D
     5.5636   data arrival time
    10.0486   data required time
     4.4850   slack (MET)

   Path Group: path delay
            u_apb.int_enable[0]$_DFFE_PP_ -> scan_out[6] (max_delay 0.6782, output external delay -0.3391)
     0.1591   data arrival time
     0.1800   slack (MET)

The quantizer path runs 0.607 ns from clock pin to data pin. The
accumulator's worst path is a self-loop of ``acc_b`` in lane 1, launched
and captured behind the lane gate and the accumulator's own gate; no path
of the group crosses between A and B. In shift mode at SS the worst paths
are ``rst_n`` into ``u_select.picked[126]`` (+4,293.4 ps, group ``clk``),
``apb_rst_n`` into ``u_apb.prdata[9]`` (+4,475.8, ``apb_clk``) and
``scan_in[6]`` into ``u_apb.cfg_step[2]`` (+4,474.5, path delay).

Unchecked here
--------------

The clock tree was not reworked: its insertion and levels are 1.2's, and the
10 to 35 ps that its unshared part costs each path stay spent. DRC runs on
sampled windows only, as in every run.
