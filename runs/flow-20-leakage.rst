Layout flow-20: a two-level apb_clk tree and leakage recovery
==============================================================

Run flow-20 is ``make final`` on commit 86da5b2, built in ``build/flow`` in
12 min 34 s on 8 threads from the detailed placement of flow-17 (the stages
before the tree are unchanged, so they were not redone). It keeps release
1.3's RTL, constraints, floorplan, placement and ``clk`` tree, and changes two
things:

* ``apb_clk`` gets a tree of two levels (``flow/apb_tree.tcl``, ``APB_TREE =
  planned``, commit 815152f) in place of the tree builder's four. The
  builder's 13 buffers are taken off; a ``BUFx16f`` root at the centroid of
  the 97 registers, at (3.4, 108.3) um on the west edge, fed straight from
  the pin, drives four ``BUFx12f`` leaves of 24 or 25 registers each.
* A leakage-recovery stage 11.2 on the routed layout (``flow/vt_recover.tcl``,
  commit 86da5b2). SLVT cells off the clock network whose worst setup slack
  at SS is at least 35 ps take their LVT twin, 200 at a time, the most slack
  first, and keep it only while they keep 25 ps; then every endpoint that
  fell under its bound (25 ps of setup at SS, 11 ps of hold at FF, or its own
  slack where it was under already) gets the swaps on and near its worst path
  undone. The twins have the same outline and pins, so no cell or wire
  moves and the router is not run again.

The final DEF has sha256 f51babc7. The stage's log on flow-20:

.. code-block:: text

   vt recovery: 103614 cells, 26137 SLVT (25.2%), 25018 candidates
   vt recovery: 22204 candidates with at least 35 ps of setup slack at SS
   vt recovery: 15203 cells to LVT by their own slack, 7001 swaps undone on the way
   vt recovery: side effects, round 1, 23 endpoints off their bound, 1096 swaps undone
   vt recovery: side effects, round 2, 19 endpoints off their bound, 1313 swaps undone
   vt recovery: side effects, round 3, 4 endpoints off their bound, 107 swaps undone
   vt recovery: side effects, round 4, 1 endpoints off their bound, 95 swaps undone
   vt recovery: 12592 cells to LVT, 9612 swaps undone; SLVT 25.2% -> 13.1%; leakage at SS 4.247 -> 3.721 mW
   vt recovery: func worst setup 14.9 ps, worst hold 11.2 ps
   vt recovery: max slew violations 0 -> 0, max capacitance violations 0 -> 0
   vt recovery: shift worst setup 4231.3 ps, worst hold 11.2 ps

The side-effect rounds are needed: a swap also changes the input capacitance
that the swapped cell's drivers see and the output slew of cells where one of
its side inputs is the slowest, so endpoints whose worst path holds no
swapped cell still moved by 0.04 to 0.3 ps. A first form of the stage that
undid only the swaps on the offending path itself stopped with endpoints off
their bound and no swap to undo (tried on flow-17's routed layout, not
committed); the committed stage widens the search one level of fan-in at a
time until it finds the swaps to undo.

Before and after
----------------

.. list-table:: Flow's own extraction of the final layout and the project's checks; 1.3 from flow-17 (its clock check in ``build/flow13``) and sign-off run rec13
   :header-rows: 1

   * - figure
     - release 1.3 (flow-17)
     - flow-20
     - from
   * - ``apb_clk`` mean register arrival at SS / TT / FF
     - 101.9 / 79.1 / 66.5 ps
     - 57.8 / 45.2 / 38.6 ps
     - ``make check-clocks``
   * - ``apb_clk`` register spread at SS; worst tree slew
     - 1.1; 17.9 ps
     - 2.8; 27.7 ps
     - ``make check-clocks``
   * - ``clk`` mean register arrival at SS / TT / FF
     - 387.0 / 296.6 / 246.8 ps
     - 386.6 / 296.2 / 246.5 ps
     - ``make check-clocks``
   * - ``clk`` skew at SS; farthest register from the mean; worst slew
     - 31.1; 15.7; 41.2 ps
     - 28.6; 16.0; 41.9 ps
     - ``make check-clocks``
   * - worst setup at SS in ``func``: ``clk``, accumulator
     - +15.9, +41.4 ps (rec13)
     - +18.5, +36.3 ps
     - final timing reports
   * - worst hold at FF, ``func`` and ``shift``
     - +11.0 ps (rec13)
     - +10.9 ps (accumulator, ``func``; ``clk`` in ``shift``)
     - final timing reports
   * - SLVT share of the final layout
     - 22.1%
     - 12.0% (13,545 of 112,601 cells)
     - ``make check-vt``
   * - hold cells
     - 1,429
     - 1,350 (413 scan, 264 SRAM, 670 functional, 3 mixed)
     - ``make check-hold-buffers``
   * - power on the workload at TT
     - 80.448 mW (rec13)
     - 80.155 mW: SRAM 49.343, sequential 12.156, clock 5.938, combinational 12.718; leakage 2.094 (2.19)
     - run power20
   * - ``apb_clk`` insertion in the timing models, SS / TT / FF
     - 106.7 / 79.8 / 65.9 ps
     - 53.3 / 43.0 / 37.8 ps
     - ``make views``, committed in ``views/``
   * - ``clk`` insertion in the timing models, SS / TT / FF
     - 424.0 / 317.0 / 258.8 ps
     - 424.6 / 317.2 / 259.8 ps
     - ``make views``

Run power20 is ``signoff run signoff/serpens_csi.toml --only power -j 4 -D
flow=build/flow`` on this layout (17 min 43 s): ``PASS power 4 of 4 items``,
``power_mw=80.155``. The power goal of release 1.4, at most 80.4 mW, is met,
and its row left the pending list. The clock group is 27 uW under 1.3's and
stays over the 4.79 mW of run clock-01.

Every own check but the sign-off's clock-power check (which reads a whole
sign-off run) passed on flow-20, the clock check open on the ``clk`` mean
alone, which is listed (``python3 scripts/checks.py --only ...``, 6 min 51 s):

.. code-block:: text

   PASS iteration-latency, cfg-copy, floorplan, gate-idle, reset-xcheck, route (186 s),
        accumulator-loops (234 s), clocks (99 s), views (54 s), scan-shift, equiv (40 s),
        vt-share, hold-buffers
   clocks| OPEN func slow clk: mean flop arrival 386.6 ps over 300.0 ps at the flops (pending: ...)
   clocks| CLOCK CHECK OPEN: 2 of 50 bounds exceeded, each listed in signoff/pending
   equiv| final_layout: Verdict: EQUIVALENT (exit 0) ... strict, register by register
   vt-share| PASS: SLVT share 12.0% of 112601 cells, limit 22.1%
   hold-buffers| HOLD BUFFERS PASS 1350 (limit 5427)

Worst paths and the deepest branch
----------------------------------

Worst endpoint of each path group at SS in ``func`` (final timing report):

.. code-block:: text

   group         slack    endpoint
   clk           +18.5    u_quant.g_lane[1].u_lane.sum_minus[30]/D
   accumulator   +36.3    gen_lane[0].u_lane.acc_b[35]/D
   path delay    +152.4   scan_out[6]
   apb_clk       +4496.4  u_apb.prdata[1]/D

Clock path to the latest ``clk`` register at SS (``make clock-tree``,
``stages.txt``). Two of its buffers drive 0.8 and 0.2 um of wire and only
delay the eigen gate to the common target:

.. code-block:: text

   clk, latest register u_eigen.previous[86]/CLK: 399.1 ps
   stage                      cell                  arrival  cell_ps  wire_ps  slew_ps  wire_um
   clk (port)                 -                         0.0        -     10.4     24.3     59.6
   clkbuf_0_clk               BUFx12_ASAP7_75t_SL      35.6     25.2      3.6     17.0     59.1
   clkbuf_1_0_0_clk           BUFx8_ASAP7_75t_SL       64.6     25.4      4.5     20.5     57.4
   clkbuf_2_0_0_clk           BUFx8_ASAP7_75t_SL      100.4     31.3      4.9     35.5    109.2
   clkbuf_3_1__f_clk          BUFx8_ASAP7_75t_SL      134.0     28.8      2.6     18.6     44.4
   clkbuf_leaf_0_clk          BUFx8_ASAP7_75t_SL      165.1     28.5      1.9     25.6     58.8
   clkbuf_5_2__f_clk          BUFx8_ASAP7_75t_SL      190.0     23.0      0.1     12.8      0.8
   clkbuf_leaf_3_clk          BUFx8_ASAP7_75t_SL      210.2     20.1      0.1     13.3      0.2
   u_gate_eigen.u_icg         ICGx2_ASAP7_75t_L       231.0     20.7      0.6     20.2     10.1
   clkbuf_0__020135_          BUFx12_ASAP7_75t_SL     256.7     25.1      2.5     19.8     58.8
   clkbuf_leaf_0__020135_     BUFx12_ASAP7_75t_SL     285.8     26.7      1.1     22.9     62.1
   u_eigen.u_gate_previous.u_icg ICGx2_ASAP7_75t_L    306.1     19.2      0.1     12.3      0.3
   clkbuf_0__020143_          BUFx12_ASAP7_75t_SL     331.1     25.0      2.3     24.0     64.1
   clkbuf_2_1__f__020143_     BUFx8_ASAP7_75t_SL      363.9     30.5      2.3     28.6     48.8
   clkbuf_leaf_10__020143_    BUFx8_ASAP7_75t_SL      396.1     29.9      3.1     25.1     54.4
   u_eigen.previous[86]/CLK   sink                    399.1        -        -     26.5

Sign-off of main
----------------

Sign-off run rec14 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7``
on commit 27f2af9 (this layout, ``build/flow``), 65 min 1 s with the own
checks. It wrote its 16 figures to ``runs/signoff.csv``. Excerpt of its log
and its report:

.. code-block:: text

   figures: bench_lanes=4 bench_report_cycles=16099 synth_cells=92757 die_area_um2=61160 core_area_um2=58998
            cell_area_um2=16390 wire_length_um=9.1646e+05 power_mw=80.155 period_ns=0.67817 setup_slack_ns=0.018485
            hold_slack_ns=0.010892 timed_endpoints=76028 exceptions=12 excepted_endpoints=176 max_delays_ns=10.678
            report_cycle_margin=3901
   SIGNOFF PASS serpens_csi: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals   power_mw 80.155 (at most 80.4); cell_area_um2 16390 (at most 17781); period_ns 0.67817 (at most 0.67817)
           hold_slack_func_FF_ns 0.010892, hold_slack_shift_FF_ns 0.010892 (at least 0.01)
   slack   setup func SS/TT/FF 0.018485 / 0.11213 / 0.15703 ns; shift SS/TT/FF 4.248 / 4.448 / 4.5569 ns
           hold func and shift SS/TT/FF 0.032947 / 0.018899 / 0.010892 ns
   clocks  port_skew func SS clk 0.0088529 ns (at most 0.033908); slew TT 29.028 ps (at most 60)
   ir      drop VDD 1.0003 %, VSS 0.70643 % (at most 3)
   own checks: 14 passed, 0 failed
   clocks| CLOCK CHECK OPEN: 2 of 50 bounds exceeded, each listed in signoff/pending
   clock-power| CLOCK POWER OPEN: clock group 5.938 mW over 4.790 mW (pending: ...)

The own checks rebuilt the tree stage first, since ``flow/cts.tcl`` had
gained the ``CTS_GATE_REGION_SPAN`` option (off) after the layout was built;
the stage wrote the same DEF (sha256 95e294b3) and a database equal to the
one the later stages were stamped with, so nothing below it was redone.

What stays open
---------------

* ``clk`` mean arrival at SS at most 300 ps: 386.6 ps, the builder's tree.
  Pending row ``clock-mean-clk``.
* Clock group at most 4.79 mW at TT: 5.938 mW. Pending row ``clock-power``.
* The leakage recovery times with OpenROAD's extraction; sign-off's slack
  differs by a few ps, which the 25 ps floor (9 ps over the 15.9 ps of
  release 1.3) allows for.
