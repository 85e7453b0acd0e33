Closure at the frozen outline
=============================

Runs flow-11 to flow-14 took the layout from the first sign-off pass (run
flow-10, sign-off run whole3) to the margins that the chip needs: the flow's
final timing equal to sign-off's, hold of at least +10 ps at FF, clock-path
slew at least 10 ps under the bound, and spare cells. All four keep the frozen
outline (302.832 x 201.960 um).

Final timing against sign-off
-----------------------------

On the layout of flow-10, sign-off read hold +5.0 ps at FF and setup +22.8 ps
at SS, where the flow's final report had read +8.8 and +17.3. The flow then
extracted with the router's own extractor and timed with the router's timer.
We swapped one at a time on that same layout:

* The router's timer with sign-off's SPEF read hold +5.0 ps, equal to
  sign-off, and setup +19.6 ps. So the hold gap was the extraction. The
  kit's via resistances were not the cause: the router's extraction with and
  without them read +8.8 and +8.2.
* OpenROAD's extractor on the final DEF, with the kit's via resistances,
  wrote a SPEF equal to sign-off's apart from its header. OpenSTA on it then
  read every figure within 1 ps of sign-off. The remaining 3.2 ps of setup
  were the router's delay calculation.
* OpenSTA stopped on a clock pin without an arrival until it read a copy of
  the flop libraries without the ICG's conditional falling arc, which it
  cannot pass where ENA or SE is constant. The copy is made at run time.

The final stage now takes its SPEF and its four reports from OpenROAD
(``flow/extract.tcl``, ``flow/report.tcl`` on the DEF), in 1 minute and
2.5 minutes side by side.

.. list-table:: Layout of flow-10, ps
   :header-rows: 1

   * - figure
     - flow before (router's extraction and timer)
     - router's timer, sign-off's SPEF
     - flow after (OpenROAD)
     - sign-off run whole3
   * - func setup SS
     - +17.3
     - +19.6
     - +22.8
     - +22.8
   * - func hold SS
     - +20.9
     - +25.0
     - +25.0
     - +25.0
   * - func setup FF
     - +200.8
     - +200.7
     - +202.3
     - +202.8
   * - func hold FF
     - +8.8
     - +5.0
     - +5.0
     - +5.0
   * - shift setup SS
     - +4,237.3
     - not run
     - +4,252.1
     - +4,253.1
   * - shift hold FF
     - +8.8
     - not run
     - +5.0
     - +5.0

Hold margin
-----------

The repairs before routing aim at a hold margin (``HOLD_MARGIN``) over the
8 ps uncertainty. The routed layout reads less than the estimate, most at the
SRAM inputs near the macros.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS
     - hold FF (func and shift)
     - worst hold endpoint
   * - flow-10
     - margin 10 ps
     - +22.8
     - +5.0
     - ``u_ingress.banks[3]`` write data
   * - flow-11
     - spare cells, gates halfway, margin 16 ps
     - +21.0
     - +9.5
     - ``u_ingress.banks[0]/we_in``
   * - flow-12
     - margin 18 ps
     - +30.3
     - +12.5
     - a scan input in the quantizer
   * - flow-13
     - new normalizer RTL
     - +26.9
     - +13.5
     -
   * - flow-14
     - tree wires at most 60 um
     - +36.8
     - +13.6
     -

Figures are the flow's final reports, which now equal sign-off's. From flow-10
to flow-14 the hold buffers went from 5,165 to 10,854, the placed cells from
116,783 to 124,940 (1,656 of them spare cells), and the placed utilization
from 62.84% to 63.18% (floorplan check, limit 70%).

Clock-path slew
---------------

On flow-10 the worst clock-path slew was 56.9 ps at TT (69.5 at SS), at
``u_gate_coef_bank.u_icg/CLK``. That gate had been moved up the tree to clock
the coefficient bank ahead of its registers, onto a tap whose buffer stood
125 um away, and one wire spanned all of it. Moved gates now sit halfway
between the tap's buffer and their loads. On flow-12 the worst was then 47.9 ps
at TT on the root net (``clkbuf_leaf_1_clk/A``), and 63.8 ps at SS on a gated
branch. Flow-13's tree put a 125 um wire inside the quantizer's gated branch
(52.9 ps at TT on ``clknet_2_0_0__020013_``). The tree builder now keeps at
most 60 um of wire between two tree cells.

.. list-table:: Worst clock-path slew on flow-14 (check-clocks)
   :header-rows: 1

   * - corner
     - slew
     - pin and net
   * - SS
     - 51.7 ps
     - ``clkbuf_4_0__f__020013_/A`` on ``clknet_3_0_0__020013_``
   * - TT
     - 45.3 ps
     - the same
   * - FF
     - 42.4 ps
     - the same

The check holds every pin of the tree to 50 ps at TT, sign-off's 60 less
10 ps. The limit on tree wires added levels: the mean ``clk`` insertion at TT
went from 224 to 256 ps, with a skew of 18.3 ps.

Spare cells
-----------

``flow/spares.tcl`` divides the core into a 6 x 4 grid of 49.8 x 49.4 um
squares and puts one cluster into each square whose rows cover at least 15% of
it, at the centre of those rows, into free sites found from the rows, the
placed cells, the macros with their halo and the channel blockages. Each
cluster holds 8 NAND2x1, 8 NOR2x1, 2 NAND2x2, 2 NOR2x2, 8 INVx2, 2 INVx4, 6
BUFx2, 2 BUFx4, 1 BUFx8, 4 AOI21x1, 4 OAI21x1, 2 AOI22x1, 2 OAI22x1 and 3 AO22x1
(with an inverter, the two-input multiplexer that the library lacks), and 15
tie cells for at most 8 input pins each. All 24 squares qualify: 1,656 cells,
144.2 um2, 0.86% of the standard-cell area (run flow-11). No spare flops were
added, because a flop with its clock tied is an unclocked endpoint.

Normalizer RTL and coverage time
--------------------------------

The coverage check took 32 to 45 minutes. Nearly all of it went into two
builds of the simulator with coverage points, 900 s each, and 807 s of that
into ``rtl/eigen_normalizer.sv`` alone, whose window loop unrolled to 9,520
calls of a function with branches. The window bit is now an OR over the
one-hot select and a slice of the sign-extended word. A Yosys equivalence
proof of the old and new module closed 1,025 of 1,025 points, and a copy
with one bit changed left 16 unproven. The coverage check then took 16 s,
mutants were caught 29 of 30 and 17 of 20, and synthesis gave 104,084 cells.
