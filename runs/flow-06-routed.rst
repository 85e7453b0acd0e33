Clock tree, routing and GDS
===========================

The layout flow now runs past detailed placement: clock tree, repairs behind
the tree, global and detailed routing, fill, the final database, DEF, netlist
and parasitics, and the GDS. The run recorded here took the working-tree RTL of
23:40 (104,504 cells, 17,813 registers, netlist ``9d89592a7735``) from the
floorplan to GDS in under seven minutes on 8 threads.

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

The times were taken in a separate build of the same netlist, before the last
two changes below. Each stage is followed by four timing sessions (functional
and shift mode, slow and fast corner) of 4 to 10 s each.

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

The stages near the gates are 25 to 50 ps long, so the lead is coarse: 24 ps
for the covariance banks, 40 ps for the estimate banks and 48 ps for the
coefficient bank at the slow corner (``SRAM_CLOCK_LEAD`` asks 50). On the
recorded netlist 18 SRAM inputs missed hold after the tree, and none needed a
buffer after repair.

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
     - 256.7 / 267.8 / 281.8
     - 25.1
     - 11.2
     - 21.2 to 50.3
   * - ``clk``, fast
     - 157.9 / 173.3 / 184.4
     - 26.5
     - 13.4
     - 14.5 to 31.7
   * - ``apb_clk``, slow
     - 82.1 / 83.9 / 84.3
     - 2.2
     - 1.7
     -
   * - ``apb_clk``, fast
     - 53.8 / 54.4 / 55.0
     - 1.1
     - 0.6
     -

Slack
-----

The tree leaves the clock gates' enables short, since each gate is clocked up
to 190 ps before its registers. The worst enable path ran from the core reset
synchronizer through the reset fan-out to ``u_gate_packer.u_icg`` over a long
wire. The repairs behind the tree close these. Hold is repaired at the fast
corner with a margin of 10 ps, in functional mode and then in shift mode.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ps)
     - hold, fast (ps)
     - hold, shift, fast (ps)
   * - clock tree
     - -256.0
     - -28.4
     - -28.4
   * - repairs behind the tree
     - +21.0
     - +6.7
     - +9.9
   * - global route
     - +18.1
     - +10.0
     - +10.0
   * - detailed route
     - +23.7
     - +6.3
     - +6.3

TNS is 0 in every group from the repairs on. The ``accumulator`` group ends at
+46.8 ps. Hold repair added 4,815 buffers, of which 1,889 drive scan inputs
directly and 2,324 drive further hold buffers on the same paths. Most of them
pad the scan chains, whose flops pass ``QN`` to the next ``SI`` without logic.

Routing
-------

Global routing ends without overflow, at 17.4% of the capacity of M2 to M7
(M4 24.3%, M6 25.3%). Its tightest spot is at (169.9, 92.3) um, at 119% of
what detailed routing can fill, and 2.2% of the die is above 100%. In earlier
runs of the same netlist it lay at the mouth of the channel between the first
two covariance banks and beside the pins of the coefficient bank. Detailed
routing ended with 0 violations after 8 iterations. The kit has no antenna
rules, and ``check_antennas`` found nothing.

GDS
---

The merge streams the final DEF with the technology and cell LEFs given by
full path, puts the kit's layouts in place of the cells' LEF views (R, L and SL
flavours, the R tap cell included), and leaves the two SRAM masters empty, as
the kit ships no layout for them. Every metal and via layer from M1 to M7 holds
shapes.

Sign-off
--------

The first sign-off of the timing and layout checks, on the same netlist,
passed placement, grid, macros, corners, routing (no marker, open or short) and
clocks. It failed three checks:

* ``parasitics``: the 1,092 ``scan_en`` tree nets had the names of the buffers
  that drive them, and the SPEF round trip lost them. The scan stitch now names
  each net ``<buffer>_out``.
* ``slack``: hold in shift mode, ``scan_in[6]`` to ``u_apb_reset.stage[0]/SI``,
  -10.2 ps at the fast corner. The flow repaired functional mode alone, and now
  repairs hold in shift mode too.
* ``electrical``: 150 ports met logic without a buffer. The repairs behind the
  tree now put a buffer on every port (181 inputs, 118 outputs).

The second sign-off failed ``electrical`` on four pins of the ``scan_en`` tree
at the slow corner (356 ps against 320). Setup repair on the global routes had
shrunk the top buffer of the tree to BUFx2, since scan_en is constant in both
modes and its slew counts for nothing in the repairs. The tree's buffers are
now kept as the scan stitch sized them.

``drc`` then failed on the power grid, which no earlier run had checked:

.. code-block:: text

    fail rule/M6.W.2: 453 of 'Max. vertical width of M6 : 640nm' at (22.41, 10.26) ...
    fail rule/V7.M7.EN.1: 69 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The via stacks from the M5 straps to the 1.6 um M8 straps held 20 rows of
cuts, with M6 and M7 pads 1.54 um tall. The grid now puts at most seven rows in
a stack (0.52 um pads). The static drop estimate at placement rose from 1.39%
and 2.02% to 1.83% on VDD and 2.26% on VSS.

The last layout, recorded here, passed every check that was run: placement,
grid, macros, routing, clocks, electrical, parasitics, corners, slack, drc and
lvs (antenna not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow
   * - setup slack, slow (ps)
     - +28.1
     - +23.7
   * - hold slack, fast (ps)
     - +7.4
     - +6.3
   * - ``clk`` mean arrival, slow (ps)
     - 273.0
     - 267.8
   * - clock skew over all sinks (ps)
     - 32.7
     - 25.1 (registers)
   * - port registers off the mean (ps)
     - 17.6 (limit 37)
     - 13.4
   * - clock slew at registers, typical (ps)
     - 25.7 (limit 60)
     -
   * - router violations
     - 0
     - 0

Open
----

``drc`` ran on 131 of the die's 651 windows, as sign-off draws them.
``power``, ``ir``, the logic checks (``equiv``, ``rtl``, ``structure``,
``crossings``) and the constraint checks were not run on this layout, so the
copied clock gate ``u_gate_ingress.u_icg_sram`` is not yet proved. The SRAM
lead is coarse, because the gates sit near the clock pin where the tree's stages
are long. The scan chains take most of the hold buffers. No congestion map was
drawn: the router writes one only with overflow, and OpenROAD's heat map stayed
empty in a session without the GUI.
