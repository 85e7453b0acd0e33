Synthesis of single units
=========================

Before the top level existed, each unit was synthesized alone at the slow
corner against ``constraints/unit.sdc``, which gives its ports a fifth of the
739.82 ps period each, at 8 lanes. Two figures came from each run: the slack of
the synthesis estimate at the real clock, which is always close to 0 because
synthesis trades spare time for area, and the shortest period that a fast
build of the unit reaches under a free period, which shows how deep its logic
is. The RTL was the working tree of 22:03.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - fastest period (ps)
     - latest path of the fast build
   * - ``mac_lane``
     - 4,304
     - 361
     - 724
     - ``b_own`` through the operand select into the partial products
   * - ``quantizer``
     - 39,810
     - 4,493
     - 712
     - ``star_sum`` into the lane products (``product_re``)
   * - ``eigen_engine``
     - 24,771
     - 3,660
     - 670
     - ``normalizer.lead`` through the shift into ``vector``
   * - ``port_select``
     - 8,303
     - 588
     - 620
     - ``picked`` through the group sums into ``quad_sum``
   * - ``cov_engine``
     - 23,022
     - 6,730
     - 490
     - ``round_bias`` into ``biased_re``
   * - ``est_ingress``
     - 1,696
     - 329
     - 378
     - SRAM read data into ``est_rd_data``
   * - ``energy_acc``
     - 6,252
     - 1,703
     - 361
     - ``tag_port`` through the energy read into ``energy_read``
   * - ``report_packer``
     - 513
     - 139
     - 322
     - ``words_left`` into ``word_ready``
   * - ``apb_regs``
     - 360
     - 95
     - 266
     - ``paddr`` into ``cfg_rank``
   * - ``csi_ctrl``
     - 265
     - 75
     - 246
     - ``state`` into ``gate_cov_banks_reg``

The lane's first stage left 2% of the period, with the operand arriving through
the top's OR of three engines and the lane's own ``b_own`` select, which then
fans out to 32 multiplier inputs (the estimate's path is in ``tools/README.rst``).

The lane was rewritten with a carry-save reduction, after which its fast build
reached 632 ps. In the first full netlist at 4 lanes, timed by OpenSTA with ideal
wires and before any buffering, the same path still came 21 ps short::

    Startpoint: u_cov.lane_b_own[0]$_DFF_P_
    Endpoint: gen_lane[0].u_lane.pair_rr[31]$_DFF_P_
        34   18.2   47.2   51.8  135.6 v _139460_/Y (BUFx4_ASAP7_75t_L)
        24   11.6   34.7   21.9  198.5 ^ _161831_/Y (INVx4_ASAP7_75t_SL)
                                 -21.2   slack (VIOLATED)

In the netlist for layout (``synth-07``) it is 2.5 ps short, from
``u_energy.lane_b_own[0]`` to ``gen_lane[0].u_lane.pair_ir[27]``, the only failing
path there besides the reset bypass of ``synth-01``. The quantizer lanes' squares come next
(61 ps).

The fast builds' periods are only a guide. One of ``eigen_engine`` at 22:25 came
to 961 ps, through a ripple of full adders in the deflation difference
(``column + ~guard + carry``), while in the full netlist at the real clock
that unit had 102 ps to spare.
