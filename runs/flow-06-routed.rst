Clock tree, routing and GDS
===========================

The layout flow now runs past detailed placement: clock tree, repairs behind
the tree, global and detailed routing, fill, the final database, DEF, netlist
and parasitics, and the GDS. The run recorded here took the working-tree RTL of
23:40 (104,504 cells, 17,813 registers, netlist ``9d89592a7735``) from
synthesis to GDS in under five minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak memory (GB)
   * - clock tree
     - 4.6
     - 0.8
   * - repairs behind the tree
     - 22.1
     - 1.8
   * - global route and repairs
     - 18.9
     - 2.1
   * - detailed route and extraction
     - 27.3
     - 2.9
   * - fill
     - 1.7
     - 1.0
   * - final database, netlist, extraction
     - 8.1
     - 1.8
   * - GDS merge
     - about 70
     - 1.7

The times were taken in a separate build of the same netlist, before the
``scan_en`` tree was kept at its sizes. Each stage is followed by four timing sessions (functional and shift mode, slow
and fast corner), of 4 to 10 s each.

Clock tree
----------

``clk`` enters on the west edge and reaches 17,716 registers through eleven
clock gates, which the placer put side by side near the pin. The tree is built
at the slow corner from SLVT buffers, estimated on M5, with a skew limit of
30 ps. ``apb_clk`` has 97 registers and two levels.

The SRAMs ask 50 ps of hold at every corner. With the stock tree, which
balances them with the registers, 221 SRAM inputs missed hold at the fast
corner after the tree. So each SRAM is now clocked ahead: the gate in front of
the SRAMs moves up the tree past one buffer, and the gate of the ingress
domain, which also clocks 330 registers, is first copied so that the copy
clocks the ten estimate banks alone. Moving single SRAMs to their own buffers
higher up was tried first. It slowed the ingress registers beside them by up to
30 ps, which put the input ports' registers 30 ps off the mean, so it was
dropped.

.. list-table::
   :header-rows: 1

   * - tree, before repair (netlist of 23:00, 104,467 cells)
     - SRAM inputs missing hold, fast
     - hold, fast (ps)
     - failing ends, fast
   * - SRAMs balanced with the registers
     - 221
     - -40.7
     - 1,002
   * - SRAMs led by their gates
     - 10
     - -33.2
     - 876

The stages near the gates are 25 to 35 ps long, so the lead came out at 22 to
32 ps at the slow corner (``SRAM_CLOCK_LEAD`` asks 50), and 8 to 19 ps at the
fast one. No SRAM input needed a hold buffer after repair.

Clock arrivals on the routed design, midway between early and late, from the
router's extraction:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - registers, min / mean / max (ps)
     - skew (ps)
     - port registers off the mean (ps)
     - SRAMs ahead of the mean (ps)
   * - ``clk``, slow
     - 271.4 / 283.0 / 298.4
     - 27.0
     - 8.9
     - 20.9 to 31.0
   * - ``clk``, fast
     - 173.2 / 181.9 / 194.2
     - 21.0
     - 12.0
     - 8.9 to 19.8
   * - ``apb_clk``, slow
     - 69.2 / 69.8 / 70.4
     - 1.2
     - 0.6
     -
   * - ``apb_clk``, fast
     - 43.6 / 44.5 / 45.1
     - 1.5
     - 0.9
     -

Slack
-----

The tree leaves the clock gates' enables short, since each gate is clocked up
to 190 ps before its registers. The worst enable path ran from the core reset
synchronizer through the reset fan-out to ``u_gate_packer.u_icg`` over a long
wire (-262.8 ps at the slow corner). The repairs behind the tree close these.
Hold is repaired at the fast corner with a margin of 10 ps, in functional mode
and then in shift mode.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ps)
     - hold, fast (ps)
     - hold, shift, fast (ps)
   * - clock tree
     - -262.8
     - -46.9
     -
   * - repairs behind the tree
     - +19.7
     - +8.0
     - +10.0
   * - global route
     - +9.2
     - +10.1
     - +10.1
   * - detailed route
     - +13.5
     - +8.8
     - +8.8

TNS is 0 in every group from the repairs on. The ``accumulator`` group ends at
+21.8 ps. Hold repair added 4,485 buffers, of which 1,982 drive scan inputs
directly and 1,880 drive further hold buffers on the same paths. Most of them
pad the scan chains, whose flops pass ``QN`` to the next ``SI`` without logic.

Routing
-------

Global routing ends without overflow, at 17.6% of the capacity of M2 to M7
(M4 25.3%, M6 24.6%). Its tightest spot is at (209.8, 163.0) um, beside the
pins of the coefficient bank, at 117% of what detailed routing can fill, and
2.6% of the die is above 100%. In an earlier run of the same netlist it lay at
the mouth of the channel between the first two covariance banks. Detailed routing ended
with 0 violations after 8 iterations. The kit has no antenna rules, and
``check_antennas`` found nothing.

GDS
---

The merge streams the final DEF with the technology and cell LEFs given by
full path, puts the kit's layouts in place of the cells' LEF views (R, L and SL
flavours, the R tap cell included), and leaves the two SRAM masters empty, as
the kit ships no layout for them. Every metal and via layer from M1 to M7 holds
shapes (V2 613,832, V7 44,688).

Sign-off
--------

A first sign-off of the timing and layout checks, on the same netlist before
the changes below, passed placement, grid, macros, corners, routing (no marker,
open or short) and clocks. It failed three checks:

* ``parasitics``: the 1,092 ``scan_en`` tree nets had the names of the buffers
  that drive them, and the SPEF round trip lost them. The scan stitch now names
  each net ``<buffer>_out``.
* ``slack``: hold in shift mode, ``scan_in[6]`` to ``u_apb_reset.stage[0]/SI``,
  -10.2 ps at the fast corner. The flow repaired functional mode alone, and now
  repairs hold in shift mode too.
* ``electrical``: 150 ports met logic without a buffer. The repairs behind the
  tree now put a buffer on every port (182 inputs, 118 outputs).

On that layout sign-off found setup slack of +25.7 ps, where the flow's own
extraction gave +21.3 ps. The second sign-off passed parasitics and slack, and
failed ``electrical`` on four pins of the ``scan_en`` tree at the slow corner
(356 ps against 320). Setup repair on the global routes had shrunk the top
buffer of the tree to BUFx2, since scan_en is constant in both modes and its
slew counts for nothing in the repairs. The tree's buffers are now kept as the
scan stitch sized them.

The third sign-off, on the layout recorded here, passed all ten checks that it
ran (antenna not applicable):

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow
   * - setup slack, slow (ps)
     - +18.3
     - +13.5
   * - hold slack, fast (ps)
     - +9.0
     - +8.8
   * - ``clk`` mean arrival, slow (ps)
     - 288.6
     - 283.0
   * - clock skew over all sinks (ps)
     - 31.1
     - 27.0 (registers)
   * - port registers off the mean (ps)
     - 19.1 (limit 37)
     - 12.0
   * - clock slew at registers, typical (ps)
     - 25.1 (limit 60)
     -
   * - router violations
     - 0
     - 0

Open
----

``drc``, ``lvs``, ``power``, ``ir`` and the logic checks were not run on this
layout. The clock tree's lead for the SRAMs is coarse, because the gates sit
near the clock pin where the tree's stages are long. The scan chains take most
of the hold buffers. No congestion map was drawn: the router writes one only
with overflow, and OpenROAD's heat map stayed empty in a session without the
GUI.
