Placed design at 4 lanes
========================

The netlist of 22:39 (4 lanes, 120,662 cells, 18,577 registers) went through
every stage from a clean build folder, with the grid of flow-03.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - floorplan
     - 0.9
   * - macros, taps, blockages, pins
     - 1.1
   * - power grid
     - 1.0
   * - scan swap
     - 0.9
   * - global placement
     - 15.2
   * - scan stitch
     - 1.3
   * - detailed placement, reports, trial route
     - 13.1
   * - picture
     - 3.7
   * - floorplan check
     - 7.4

The die is 311.04 um by 207.63 um. Utilization is 61.95% after the scan swap
and 62.84% after placement, counting cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - path group
     - ends
     - worst slack (ps)
     - TNS (ps)
   * - ``clk``
     - 36,832
     - +21.2
     - 0
   * - ``accumulator``
     - 5,414
     - +63.5
     - 0
   * - ``apb_clk``
     - 226
     - -201.3
     - -201.3
   * - ``path delay``
     - 59
     - -4357.0
     - -69,408.1

The misses are the constraint questions of flow-01. The trial global route
ends without overflow; its tightest spot is at the mouth of the north
channel between the third covariance bank and the coefficient bank (115% of
what detailed routing can fill), and 0.6% of the die is above 100%. The static
drop estimate is 1.33% on VDD and 1.28% on VSS. SLVT cells are 15.3% of the
logic after repair (7.5% in the netlist). Hold reads -0.7 ps with ideal clocks
and was not repaired at this stage.

The floorplan check passed all 47 items. With ``est_data[0]`` moved to the
west edge in a copy of the placed DEF it failed on one::

    FAIL  pins of estimator.order      missing [], off the south edge ['est_data[0]'], off the west half [], out of order
    1 failed

It also fails when a file it reads is missing. The floorplan calculation fails
in the same way when the estimate bank row does not fit: with the channel
tracks taken at 20% use in place of 70%, it stopped with ``the estimate bank
row needs 321.37 um, the core offers 303.59 um``. The early sign-off run on the
placed DEF gave SIGNOFF PARTIAL with lock, placement (taps), constrained,
exceptions and sdc passed.
