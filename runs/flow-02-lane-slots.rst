Lane slots above the estimate banks
===================================

The floorplan plan puts the MAC lanes in one row above the estimate banks,
under the covariance banks. In flow-01 the timing-driven placer had put four
of the eight lanes beside the bank row on the west side and spread the others
over the east half. We tried to hold each lane's registers (``gen_lane[i]*``)
to a region of its own: eight slots of 26.4 um by 40 um in a row, from the top
of the estimate bank row. Only registers carry their module's name in the flat
netlist, so the lanes' logic could not be held with them.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` worst (ps)
     - TNS, all groups (ps)
   * - flow-01, free placement
     - -262.7
     - -207,042
   * - flow-02, lane slots
     - -548.2
     - -526,399

The slots made timing worse. The lane logic was drawn away from its
registers to the engines' operand registers, which stayed where their own
inputs are, so that paths inside one lane ran 16 um between registers with
369 ps of wire. Paths into the lanes grew to 200 to 240 um. The slots were
taken out of the flow, and the lanes are left to the timing-driven placer.
A fence that holds a whole lane needs the netlist to keep module names on
its logic cells too.
