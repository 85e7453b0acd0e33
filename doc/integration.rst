Integration notes
=================

Serpens-CSI is a flat hard block. The chip sees its ports (:doc:`interface`),
its LEF, its SS and FF Liberty models, its netlist and GDS, and the two pin
order files for its south edge.

Neighbours
----------

The channel estimator abuts the west half of the south edge and the UCI
encoder the east half. Both interfaces are on ``clk`` with the budgets below,
counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - budget inside the block
   * - ``est_data``, ``est_valid``
     - input
     - arrives 296 ps after the clock
   * - ``est_ready``
     - output
     - must leave 333 ps for the estimator
   * - ``rpt_data``, ``rpt_valid``, ``rpt_last``
     - output
     - must leave 296 ps for the encoder
   * - ``rpt_ready``
     - input
     - arrives 333 ps after the clock
   * - APB and ``irq``
     - both
     - 5 ns of the 10 ns ``apb_clk`` period outside the block

The pin order files list the south-edge pins from west to east as each
neighbour's port list has them, and the block's pins follow them exactly.

After a core reset
------------------

A core reset drops the report in progress. The block does not know how far
the estimator or the UCI encoder had got, so both must restart at a report
boundary: the estimator sends the next report from its first word, and the
encoder discards a partial report (one whose ``rpt_last`` it never saw).
Software sees ``CORE_RESET`` once the reset has ended and then clears and sets
``ENABLE``. The block takes no estimate word until then.

Resets and clocks
-----------------

Both resets may be asserted and released at any time, and the block times
both edges internally. At power-on both must be asserted together for at least
8 ``apb_clk`` cycles with both clocks running. The minimum lengths for a reset
of one domain alone are in :doc:`interface`.

``clk`` and ``apb_clk`` are asynchronous. The block has no crossing that needs
a relation between them.

Scan
----

Scan test uses ``scan_mode`` = 1 and ``scan_en`` = 1 for shift, 16 chains from
``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz on both clocks. In
functional operation both are tied to 0.

Power
-----

The block has one supply pair on the M9 straps. The SRAM power used for the
static IR drop is 3 mW for each 256x128 macro and 4 mW for each 64x256 macro
at full activity. These rest on the macros' abstract views and are estimates.
