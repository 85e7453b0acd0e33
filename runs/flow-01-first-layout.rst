First layout through detailed placement
=======================================

The first full netlist (synthesis of 22:04, 8 lanes, 140,065 cells and
20,220 registers) went through the layout flow from floorplan to detailed
placement with the working tree's scripts, before any of them was committed.
The outline came to 320.4 um by 213.6 um with 61.93% utilization after the
scan swap. Timing is at the slow corner with ideal clocks and placement
wires, from ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack (ps)
   * - ``clk``
     - -262.7
   * - ``accumulator``
     - +2.8
   * - ``apb_clk``
     - -166.0
   * - ``path delay``
     - -4354.3

The router's breakdown of the two worst kinds of ``clk`` path, in ps and um:

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack
     - logic
     - buffers
     - wire
     - best wire
     - distance
   * - ``u_quant.g_lane[2].u_lane.edge_amplitude``
     - ``u_quant.slot_layer[3]``
     - -262.7
     - 684.8
     - 132.6
     - 70.4
     - 31.4
     - 99.8
   * - ``gen_lane[4].u_lane.rr_low[21]``
     - ``u_cov.lane_a_data[139]``
     - -189.9
     - 562.7
     - 175.3
     - 87.8
     - 55.1
     - 170.9

The quantizer lane path holds 21 gates and would miss the clock with ideal
wires too, so it is a matter of RTL depth. The lane paths run from the
engines' operand registers, which sit about 170 um from the lane that they
feed, through the OR that merges the four engines and the first multiplier
stage. Both were reported for the RTL. The netlist of 22:29 met the ``clk``
group (flow-03).

The ``path delay`` group holds 17 ends that no placement can meet. The
functional SDC bounds every path from ``apb_clk`` to ``clk`` to 739.82 ps, and
``scan_in[*]`` and ``apb_rst_n`` carry input delays of 5 ns on ``apb_clk``. So
the paths from each ``scan_in`` pin to the SI of its chain's first flop, and
from ``apb_rst_n`` to ``u_ctrl.u_apb_reset_sync.first``, start 5 ns late. The
``apb_clk`` miss is ``apb_rst_n`` to ``apb_pready`` through the reset bypass.
The path passes one OA222, in which the bypass select and the synchronized
reset meet, and case analysis on ``scan_mode`` does not cut it there. These
three are constraint or netlist questions and were reported as such.

The trial global route of this run was not made verbose, so its overflow
was not recorded.
