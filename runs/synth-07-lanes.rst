Lane count for layout
=====================

The block is planned at about 80,000 placed cells, with a ceiling of 160,000
in the sign-off limits. The RTL working tree of 22:25 was synthesized at every
lane count from 4 to 8 from one copy, so that the counts compare.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - registers
     - area (um2)
     - estimated slack (ps)
     - SLVT share
   * - 4
     - 123,236
     - 18,476
     - 36,859
     - 15
     - 8.1%
   * - 5
     - 132,483
     - 19,265
     - 37,943
     - 16
     - 10.0%
   * - 6
     - 137,983
     - 20,054
     - 38,727
     - 25
     - 9.2%
   * - 7
     - 143,046
     - 20,843
     - 39,502
     - 6
     - 9.8%
   * - 8
     - 152,159
     - 22,224
     - 40,722
     - 16
     - 9.3%

A lane costs about 7,200 cells with its share of the engines, and the rest of
the design about 94,000, so no lane count comes near the plan.

Placed cells
------------

Layout adds cells that synthesis does not count. We estimated them for the
floorplan of ``flow/config.mk`` (62% utilization, aspect 1.5, taps every 25 um)
at 4 lanes, where the standard cells take about 17,000 um2 and the core comes to
about 300 um by 200 um, or 740 rows:

.. list-table::
   :header-rows: 1

   * - addition
     - basis
     - cells
   * - taps and end caps
     - six taps and two end caps a row, and end caps beside the SRAMs
     - 7,000
   * - hold buffers at the SRAMs
     - 2,436 SRAM input pins, two to three buffers each
     - 6,000
   * - hold buffers between flops
     - a quarter of a buffer a flop, as seen on ASAP7 with scan
     - 5,000
   * - clock tree
     - one buffer for about 25 sinks, and the levels above
     - 1,000
   * - repair
     - reset and scan enable trees, fan-out and slew, about 3% for timing
     - 6,000

The scan swap replaces flops one for one. Layout therefore adds about 20%:
at 4 lanes about 148,000 placed cells (145,000 for the netlist below), and at
8 lanes about 183,000, over the
ceiling. The count that comes nearest 80,000 is that of 4 lanes, which also
gives the report the larger cycle budget of 20,000.

Netlist for layout
------------------

``build/flow/synth/serpens_csi.v`` is synthesized at 4 lanes from the RTL of
22:39 (``synth-07``). It has 120,662 cells, 18,577 of them registers, and an
area of 36,586 um2. The synthesis estimate meets the clock by 17 ps, and
synthesis proved each of its own steps (``tools/README.rst`` has the lines).
Its SLVT share, by ``scripts/vt_share.py``::

    LVT     111629   92.5%
    SLVT      9019    7.5%
    PASS: SLVT share 7.5% of 120648 cells, limit 32%

The script was seen to fail on the first lane synthesis, made with the
synthesis default price on leaky cells (``FAIL: SLVT share 49.2% of 4157
cells``), and on ``tests/cases/vt_share/slvt_heavy.v``. Five times that price
brought the lane to 20.7% with the clock still met, and the synthesis script
now uses it.

OpenSTA at the slow corner, with the functional SDC, ideal clocks and no
wires, gives the worst path into each unit (paths from the reset
synchronizers left out, since their trees are built in layout):

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - path
   * - lanes, operand stage
     - -2.5
     - ``u_energy.lane_b_own[0]`` to ``gen_lane[0].u_lane.pair_ir[27]``
   * - lanes, accumulators
     - 142.4
     - ``acc_b[57]`` to ``acc_b[76]``
   * - ``u_quant``
     - 61.0
     - ``g_lane[1].u_lane.edge_small[1]`` to ``square_small[35]``
   * - ``u_select``
     - 94.6
     - ``row_port[10]`` to ``row_port[34]``
   * - ``u_eigen``
     - 98.5
     - ``divider.single[0]`` to ``divider.remainder[14]``
   * - ``u_cov``
     - 110.4
     - ``round_bias[2]`` to ``biased_im[36]``
   * - ``u_energy``
     - 143.1
     - ``energy_read[0]`` to ``energy_new[39]``
   * - ``u_packer``
     - 202.4
     - ``words_left[1]`` to ``skid_data[34]``
   * - ``u_ingress``
     - 258.6
     - ``bank_addr[1]`` to itself

Besides the lane operand path, which the layout must win back or the RTL
shorten, the only setup failures are the two paths from ``apb_rst_n`` through
the reset bypass (``synth-01``, -4,366 and -149 ps), which wait for the RTL
change. The only hold
failures are the two reset pins into their first synchronizer stages (-9.9 and
-9.8 ps against an input delay of 0), which layout mends with a buffer each.

Early sign-off on the netlist::

    PASS  exceptions   3 of 3 items passed, 230 s
    PASS  constrained  19 of 19 items passed, 230 s
    PASS  sdc          21 of 21 items passed, 231 s
    SIGNOFF PARTIAL serpens_csi (not signed off): 4 passed

Not checked
-----------

The placed-cell figures are estimates, to be replaced by the first placement
(the routed layout later had 118,071 cells, see ``signoff-01-first-full.rst``).
The package default of ``SERPENS_LANES`` was then changed to 4 and the
submodule files were added to ``design.json``. The constraints after the clock tree (``::clock_tree_built`` at 1)
were read in OpenSTA on this netlist without a tree, where ``at_mean_arrival``
gave reference pins without error; their values mean nothing before a tree.
