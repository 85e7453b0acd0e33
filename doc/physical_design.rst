Serpens-CSI physical design
===========================

Serpens-CSI is laid out as one flat ASAP7 block of 302.832 um by 201.960 um
with 14 SRAM macros. Signals are routed on M2 to M7, and M8 and M9 carry only
the supply mesh. The floorplan follows the data flow: estimates enter on the
south edge and are written to ten estimate banks along the south side, the MAC
lanes and engines sit above them, and the covariance and coefficient banks
that the lanes read and write lie along the north edge. Reports leave on the
south edge too, and every other pin (clocks, resets, APB, scan) is on the west
edge.

The figures below come from run flow-14 (commit ce44b1c). The closing layout,
run flow-15 (commit cf9a63a), differs from it only in the names of the spare
cells' tie nets, and its final timing is the same. Final timing and parasitics
come from OpenROAD with the extraction that sign-off uses, and "own checks"
are the project's scripts on that layout. The few sign-off figures below are
from sign-off run whole6 on the layout of flow-15 and say so. The
sizes and margins are set by ``flow/config.mk`` and computed by the floorplan
stage, and each one is derived here so that it can be checked when the
netlist changes.

Outline
-------

The core is sized for 62% utilization of the area after the scan swap, with
taps and macros counted, and the die has an aspect of 1.5 with the long side
south. The outline was fixed at the RTL freeze from the floorplan stage on the
netlist of commit 21000a2 (run flow-09):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap
     - 16,041 um2 (17,813 flops, each replaced by its scan twin)
   * - taps, estimated from the rows
     - 9,101 x 0.029 um2 = 265 um2
   * - macros
     - 10 x 16.72 x 84.0 + 4 x 33.25 x 46.8 = 20,269 um2
   * - total
     - 36,576 um2
   * - core at 62%
     - 36,576 / 0.62 = 58,993 um2

With a core of width w and height h inside a margin m = 2.16 um, an aspect of
1.5 for the die means ``w + 2m = 1.5 (h + 2m)``, so ``w = 1.5 h + 2.16`` and
``w h = 58,993`` give h = 197.60 um. The height is rounded up to whole rows of
0.27 um (732 rows, 197.640 um) and the width, 58,993 / 197.64 = 298.49 um, up
to whole sites of 0.054 um (5,528 sites, 298.512 um). The margin of 2.16 um is
8 rows and 40 sites, so the core corner lies on both grids.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 302.832 x 201.960 um (61,160 um2), aspect 1.4995
     - flow-14
   * - core
     - 298.512 x 197.640 um (58,998 um2), 732 rows of 5,528 sites
     - flow-14
   * - utilization after the scan swap
     - 61.84% (cells and taps 16,214 um2, macros 20,269 um2)
     - own checks on flow-14 (floorplan)
   * - utilization after placement
     - 63.18% (limit 70%), spare cells included
     - own checks on flow-14 (floorplan)
   * - utilization of the routed layout
     - 64.9%
     - sign-off run whole6 (layout flow-15)

``DIE_SIZE`` holds the outline from the freeze on. The frozen RTL has 108
registers fewer than the netlist that sized it, and fills the same core to
61.84%, within the floorplan check's tolerance of 0.5 points.

Floorplan
---------

.. figure:: images/floorplan.png
   :width: 100%

   Floorplan of run flow-14: banks, pin channels (hatched), south strip, lane
   region and pins, drawn by ``make floorplan-figure`` from the floorplan plan
   and the pins of the macro stage.

Every size in the plan comes from the nets that cross it. A channel between two
banks must carry every signal net of the pair on the vertical routing layers
(M3, M5 and M7, 64.24 tracks per um together), used to 70%
(``CHANNEL_TRACK_USE``), and is rounded up to whole sites.

Estimate banks
   The ten ``fakeram_256x128`` banks (16.72 x 84.0 um) stand in one row of
   five face-to-face pairs. Each pair is turned so that both banks' pins face
   the channel between them (orientations S and FS), with the read data at the
   top, towards the lanes. A pair has 396 signal nets, so its channel is
   396 / (64.24 x 0.7) = 8.81 um, or 8.856 um in sites. The row is
   5 x (2 x 16.72 + 8.856) = 211.48 um of the 296.35 um that the core offers
   inside the macro halos, and is centred, from x = 45.63 to 257.11 um.

South strip
   Below the estimate banks a strip of full-width rows holds the input
   register, the write-data bus to the banks and the report skid buffer. The
   147 write nets need 147 / (36.46 x 0.7) = 5.8 um of horizontal tracks (M4
   and M6), so the strip takes its minimum of 12.15 um (45 rows,
   ``SOUTH_STRIP_MIN``). The estimate row therefore starts at y = 14.31 um and
   ends at 98.31 um.

Covariance and coefficient banks
   The three covariance banks and the coefficient bank (``fakeram7_64x256``,
   33.25 x 46.8 um) form two face-to-face pairs along the north edge, in the
   order cov, cov, cov, coef, with the read data at the bottom (orientations FN
   and N). A pair has 1,042 signal nets, so its channel is 23.22 um. The row is
   179.44 um wide, centred from x = 61.67 to 241.11 um, and its bottom is at
   the highest row boundary that leaves the banks inside the core, y = 152.82 um.

Lane region
   The 54.51 um between the two rows, with the strips beside the estimate row
   (about 43.5 um each side) and beside the north row (about 59.5 um), is left
   to the timing-driven placer. Fencing each lane's registers made timing
   worse (run flow-02): only registers carry their module's name in the flat
   netlist, so a lane's logic could not be held with them.

Every macro has a halo of 1.08 um in which rows are cut. The channels are soft
blockages, which keep global placement out and leave room for the buffers that
repairs add at the bank pins. Taps stand every 25 um in the rows, and the
farthest cell lies 12.42 um from a tap (sign-off run whole6 on the layout of
flow-15, limit 30).

.. figure:: images/placed.png
   :width: 600px

   Routed layout of run flow-14, cells coloured by RTL unit and spare-cell
   clusters in black, drawn by ``make unit-picture``. Registers carry their
   unit's name, and every other cell is given the unit that most of its small
   nets lead to.

In the routed layout the lanes sit in the west half of the lane region, the
eigen engine across the middle under the covariance banks, the covariance
engine to the east under the coefficient bank and in the north-west corner,
and the quantizer along the east edge. The energy
accumulator and port select fill the south-west corner beside the first
estimate bank.

.. list-table:: Macro places (lower-left corner, um)
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - ``u_ingress.banks[0]`` to ``[9]``
     - 45.630 + 42.296 k for the left bank of pair k, 16.72 + 8.856 um further for the right
     - 14.310
     - S (left), FS (right)
   * - ``gen_cov_bank[0]``
     - 61.668
     - 152.820
     - FN
   * - ``gen_cov_bank[1]``
     - 118.138
     - 152.820
     - N
   * - ``gen_cov_bank[2]``
     - 151.388
     - 152.820
     - FN
   * - ``u_coef_bank``
     - 207.858
     - 152.820
     - N

Pins
----

The two streams sit on the south edge, each under its neighbour, in the order
of the neighbours' port lists (``flow/pins/estimator.order`` and
``flow/pins/uci_encoder.order``, generated from the port table of the
interface). Each group is centred in its half of the edge, 2 um clear of the
core corner and of the middle. The other 120 pins share the west edge evenly
over the core height, 2 um in from each end.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - pitch
     - span (um)
     - order
   * - south, west half
     - M5
     - 130
     - 0.96 um
     - x = 14.868 to 138.708
     - ``est_valid``, ``est_ready``, ``est_data[0]`` to ``[127]``
   * - south, east half
     - M5
     - 67
     - 0.96 um
     - x = 194.364 to 257.724
     - ``rpt_valid``, ``rpt_ready``, ``rpt_last``, ``rpt_data[0]`` to ``[63]``
   * - west
     - M4
     - 120
     - 1.614 um
     - y = 4.967 to 196.993
     - south to north: ``scan_in[i]``, ``scan_out[i]`` for i = 0 to 7;
       ``scan_mode``, ``scan_en``, ``rst_n``, ``clk``, ``apb_clk``,
       ``apb_rst_n``, APB control, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``; then the scan
       pins of chains 8 to 15

The west pitch is (197.64 - 2 x 2.0) / 120 = 1.614 um. ``clk`` lies at
y = 35.63 um and ``apb_clk`` at 37.26 um. Every signal pin is 0.084 um by
0.024 um, and the supply pins are the M8 and M9 straps of the grid.

Power grid
----------

One supply pair, VDD and VSS, feeds the whole block. The grid is built in the
order below, each layer tied to the next by via stacks.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch of each net
   * - M1, M2
     - rails on every row boundary
     - 0.018 um
     - 0.54 um (one row of each net in two)
   * - M5
     - vertical straps over the rows, VSS from x = 3.51 um, VDD 2.7 um to its right
     - 0.12 um
     - 5.4 um
   * - M5 over the banks
     - vertical straps over the banks' M4 supply stripes
     - 0.12 um
     - 4.32 um
   * - M8
     - horizontal mesh, VSS from y = 4.86 um, VDD 5.4 um above
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical mesh, VSS from x = 4.86 um, VDD 5.4 um to its right; these
       27 VDD and 28 VSS straps are the block's supply pins
     - 1.6 um
     - 10.8 um

A stack from M5 to an M8 strap holds at most seven rows of cuts, because the
M6 and M7 pads of a taller stack break the kit's width rules. The first grid,
with M5 straps every 10.8 um and the mesh every 21.6 um, dropped 3.96% on VDD
and 4.31% on VSS on an early placement, and halving both pitches brought that
to 1.31% and 1.38% (run flow-03). The M5 straps take about 7% of the M5
tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, VDD
     - 0.79% (5.55 mV), worst at a clock leaf buffer at (83.6, 104.0)
     - sign-off run whole6 (layout flow-15)
   * - static IR drop, VSS
     - 0.68% (4.76 mV), worst at (161.4, 129.1)
     - sign-off run whole6 (layout flow-15)

The drop is taken at the typical corner (0.70 V) on the workload's activity,
with every M9 strap held at the ideal supply. It rests on the SRAMs' abstract
views, with 3 mW for each ``fakeram_256x128`` and 4 mW for each
``fakeram7_64x256`` at full activity, so it is an estimate.

Clock tree
----------

``clk`` enters on the west edge and reaches its 17,608 registers through eleven
clock gates, one for each unit, and a copy of the ingress gate that clocks
the estimate banks alone. Six synchronizer flops take the free-running clock.
Each gate wraps the kit's ``ICGx2`` with the test enable on ``scan_en``.

.. list-table:: Clock gates of ``clk`` (final layout of flow-14)
   :header-rows: 1

   * - gate
     - loads
   * - ``u_gate_cov``
     - 6,007 registers
   * - ``u_gate_quant``
     - 3,450 registers
   * - ``u_gate_eigen``
     - 2,723 registers
   * - ``u_gate_lanes``
     - 2,464 registers
   * - ``u_gate_energy``
     - 1,642 registers
   * - ``u_gate_select``
     - 777 registers
   * - ``u_gate_ingress``
     - 329 registers
   * - ``u_gate_packer``
     - 139 registers
   * - ``u_gate_ctrl``
     - 71 registers
   * - ``u_gate_ingress.u_icg_sram`` (copy)
     - 10 estimate banks
   * - ``u_gate_cov_banks``
     - 3 covariance banks
   * - ``u_gate_coef_bank``
     - coefficient bank

The tree is built at SS from SLVT buffers (``BUFx12`` at the root, ``BUFx4``,
``BUFx8`` and ``BUFx12`` below), with its wires estimated on M5, routed on M4
to M7 and a skew target of 30 ps (``CTS_MAX_SKEW``). No wire between two tree
cells is longer than 60 um (``CTS_BUFFER_DISTANCE``), because a longer one
gave the far pins slews above the bound of the clock check. In the final
layout the ``clk`` tree has 607 buffers (460 ``BUFx12``, 78 ``BUFx8``, 69
``BUFx4``). Every gated register lies one gate and nine buffers (11,127
registers) or ten buffers (6,475) from the pin. ``apb_clk`` has 13 buffers in
two levels for its 97 registers.

Release 1.2 builds the tree from ``BUFx8`` and ``BUFx12`` alone. The tree
builder cannot keep the 60 um everywhere (it reports cells up to 96 um apart),
and on the 1.2 netlist a ``BUFx4`` that drove a 105 um net gave 55 ps of slew
at its own output at SS.

The SRAMs ask 50 ps of hold at every corner. Balanced with the registers, they
would need several hold buffers on each of their 2,436 inputs, so each SRAM is
clocked ahead instead. Once the tree stands, the gate in front of the SRAMs
moves its clock pin up the tree to the net whose arrival lies
``SRAM_CLOCK_LEAD`` (50 ps) ahead, and is placed halfway between that net's
buffer and its loads. The stages near the gates are 25 to 50 ps long, so the
lead is coarse. At the tree stage of flow-14 it came to 51.9 ps for the
covariance banks and 27.3 ps for the estimate banks, whose gates moved up two
buffers, and 17.9 ps for the coefficient bank, whose gate moved up one.

On the 1.2 netlist the halfway place left the gate's own weak output 50 to
70 um of wire to the first buffer below it, which read up to 80 ps of slew at
SS, and the taps that lay nearest in arrival gave the SRAMs leads of only -9 to
+23 ps.
Release 1.2 therefore places the gate beside its loads and carries the clock
from the tap through ``BUFx12`` repeaters at most ``CTS_BUFFER_DISTANCE``
apart, the first beside the tap's buffer, so that the tap's net grows by no
more than a pin. A far tap can lose in wire what it gains in arrival, so the
taps of the branch are tried in turn, each timed with its repeaters, from the
nearest up to the first that reaches the lead, and the one nearest the lead is
kept. The tree stage logs each SRAM's lead and writes them to
``sram_clocks.txt``.

.. list-table:: Clock arrival at the sinks, ps (own checks on flow-14)
   :header-rows: 1

   * - clock, corner
     - registers min / mean / max
     - skew
     - SRAMs ahead of the register mean
     - clock-path slew
   * - ``clk``, SS
     - 321.5 / 332.4 / 344.1
     - 22.6
     - 17.9 to 52.9
     - 51.7
   * - ``clk``, TT
     - 248.0 / 256.4 / 266.3
     - 18.3
     - 17.6 to 41.6
     - 45.3 (bound 50)
   * - ``clk``, FF
     - 207.1 / 214.5 / 223.7
     - 16.6
     - 15.8 to 35.5
     - 42.4
   * - ``apb_clk``, SS
     - 65.0 / 65.6 / 66.0
     - 1.0
     -
     - 26.1
   * - ``apb_clk``, TT
     - 50.2 / 50.6 / 50.9
     - 0.8
     -
     - 20.6
   * - ``apb_clk``, FF
     - 41.7 / 42.3 / 42.6
     - 0.9
     -
     - 18.1

The 342 port registers of ``clk`` lie within 7.8 ps (FF) to 11.0 ps (SS) of
the register mean, against a bound of 5% of the period. The clock check holds
every pin of the tree to a slew of 50 ps at TT, which leaves 10 ps under
sign-off's bound of 60 ps. The worst pin, at 45.3 ps, is the input of a tree
buffer in the quantizer's gated branch (``clkbuf_4_0__f__020013_/A``). On the
layout of flow-15, sign-off run whole6 read a clock skew of 22.6 ps and a
port skew of 11.1 ps, each the worst over corners and modes, and a slew of
28.8 ps at the registers at TT.

``apb_clk``
~~~~~~~~~~~

The builder gave ``apb_clk`` four levels for its 97 registers from release 1.2
on (a root, levels of one and two ``BUFx12``, nine ``BUFx8`` leaves of 8 to 12
registers), 101.9 ps at SS on the layout of 1.3 (run clock-01). Since run
flow-20 the flow takes the builder's buffers off again and builds the tree of
two levels that run clock-01 planned (``flow/apb_tree.tcl``, ``APB_TREE =
planned``): a ``BUFx16f`` root at the registers' centroid, at (3.4, 108.3) um on
the west edge, fed from the pin over about 75 um, and four ``BUFx12f`` leaves
of 24 or 25 registers (``APB_LEAF_SIZE``), each at its registers' centroid.

.. list-table:: ``apb_clk`` register arrival, ps (clock check on the final layouts)
   :header-rows: 1

   * - layout
     - SS mean / spread
     - TT mean
     - FF mean
     - worst tree slew at SS
   * - flow-17 (release 1.3), builder
     - 101.9 / 1.1
     - 79.1
     - 66.5
     - 17.9
   * - flow-20, two levels
     - 57.8 / 2.8
     - 45.2
     - 38.6
     - 27.7

The timing models' ``apb_clk`` insertion falls from 106.7 / 79.8 / 65.9 ps to
53.3 / 43.0 / 37.8 ps at SS / TT / FF (``doc/integration.rst``).

From release 1.2 on, both mode SDCs give the same bound as a clock-path limit
(``set_max_transition -clock_path 50``), so the tree builder aims at it and the
clock check holds every pin of the tree to it at all three corners in both
modes. ``make check-clocks-route-global`` runs the check on the global routes,
to judge a change of the tree before detailed routing. Their estimate of the
upper tree reads higher than the extraction: on the 1.2 netlist the worst pin
read 49.7 ps at SS on the global routes and 40.4 ps on the final layout.

Planned tree
~~~~~~~~~~~~

Release 1.4 asks for a shallower ``clk`` tree: a mean register arrival of at
most 300 ps at SS, every register within 30 ps of the mean at every corner and
mode, ``apb_clk`` at most 70 ps, and a clock group at most 4.79 mW at TT. Run
clock-01 measured the builder's tree against them: its 87 buffers above the
gates (41 of them balance-only) bring the clock to the covariance gate at
167 ps, and each unit's subtree adds 75 to 219 ps below its gate.

``flow/cts_planned.tcl`` (``make final CLOCK_TREE=planned``) builds the tree
from the pin down, with every setting in the "planned tree" part of
``flow/config.mk``:

* a trunk of ``BUFx24`` every ``CLOCK_TRUNK_PITCH`` (80 um) from the
  west-edge pin up its edge and east to a root ``BUFx24`` at the centroid of
  the ``clk`` registers, and a spine repeater on to the east, all on M6 and
  M7 (``CLOCK_TRUNK_LAYERS``);
* each gate placed at the centroid of its loads;
* below the gates, the tree builder's subtrees (``CLOCK_SUBTREES =
  builder``), since the builder balances the nested group gates at their
  registers, or levels built by the script (``levels``);
* above the gates, a branch level of ``BUFx16f`` over the 25 gates and 6
  synchronizers. Each gate is timed once on its nearest trunk, root or spine
  net; the latest of these landings sets the common register target, and
  every gate then hangs on the latest tap that lands its registers no later
  than the target, with ``BUFx4f`` pads of about 14 ps for the rest. The SRAM
  gates aim 50 ps ahead (``SRAM_CLOCK_LEAD``), each SRAM pin behind a leaf
  buffer, since its 25 fF pin is too heavy for the gate cell;
* a retune after legalization (a pad less or more where a gate landed more
  than 10 ps off), and a leaf trim that resizes each leaf within ``BUFx8`` to
  ``BUFx24`` to land its registers nearest the mean, keeping 40 ps of slew at
  every pin of the tap's net;
* ``apb_clk``: a root at the centroid of its 97 registers and four leaves.

A tap is accepted only if every pin of its net keeps ``CLOCK_SLEW_TARGET``
(40 ps) at SS on the estimate. Routing adds 10 to 15 ps to the far pins of the
upper nets, so that margin is needed: the non-default rule of twice the width
on M6 and M7 is written as taper by the router, at the default width, and
does not lower the resistance.

.. figure:: images/clock_tree.png
   :width: 100%

   ``clk`` tree of attempt 3 (flow-19) over the floorplan: trunk, root and
   spine in red, the branch level to the gates in orange, pads in violet,
   gates in blue, and the builder's subtrees below the gates in grey.
   Written by ``make clock-tree tree-picture FLOW_DIR=build/flow19``.

Four attempts missed the 300 ps (``runs/clock-02.rst``). Built by level
under each gate with 150 um spans, the tree read 304 ps at the tree stage and
322.7 ps routed, but the far pins of its long upper nets read 172 ps of slew
and the skew 70 ps. With 100 um spans and feed repeaters the nested gates of
the covariance engine and the quantizer, 100 to 135 um from their unit gate,
took the target to 332 ps at the tree stage. With the builder's subtrees under
the planned top the routed tree balances (skew 32.9 ps, ``apb_clk`` 68.6 ps),
but its mean is 359.9 ps, since the builder's subtrees under the quantizer and
covariance gates are 200 and 210 ps deep, and the root's net reads 56.6 ps at
its far pin. Copying the large unit gates by region of 120 um
(``CLOCK_REGION_SPAN``) made their subtrees local and read 327.6 ps at the
tree stage, but left about 70 gates for the top to reach, and the root's net
67.6 ps of slew. So the flow keeps the builder's tree (``CLOCK_TREE = builder``)
for ``clk``, and the 300 ps and the 4.79 mW stand in ``signoff/pending``;
``apb_clk`` has had its planned tree of two levels since flow-20 (above).

A fifth attempt (``runs/clock-03.rst``) kept the builder for the whole clock
and copied only the unit gates by region first (``CTS_GATE_REGION_SPAN``,
off). The copies shorten the mean subtree from 196 to 108 to 129 ps, but the
builder's top grows a two-way level for each doubling of its loads, so the
best span, 90 um, read 369.3 ps at the tree stage against 401.9 ps without
copies. The deepest subtree stays at about 165 ps while a group gate goes
whole with one region, and with the group gates copied too the planned top
aimed at 303.3 ps before 20 copies found no tap within the slew target. The
record adds the depths up: about 165 ps to reach the gates and about 165 ps
below them while the clock passes a unit gate and a group gate in series, so
the next step is in the RTL: group gates fed from the free-running clock with
the unit enable ANDed into theirs.

Scan chains
-----------

Every flop is replaced by its scan twin (``SDFHx1`` to ``SDFHx3``, which drive
QN) and stitched by place into 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The chains are shared between the clocks in proportion to
their flops, so ``apb_clk`` gets one, and each chain takes a band of rows,
running east along its lower half and back west along its upper half. The
chains are numbered from south to north by the mean height of their flops, as
the scan pins are on the west edge, so the number of the ``apb_clk`` chain
follows the placement of its registers and can change from one layout to the
next (chain 7 in flow-14). No chain ends on the first stage of a synchronizer.

A link between two flops with different clock arrivals loses the difference on
hold when it runs into the later one, and its two clock paths part high in the
tree, where the early and late derates do not cancel. In release 1.0, 9,750 of
the 10,854 hold buffers fed scan inputs (``make check-hold-buffers``). From
release 1.2 on, the chains are therefore stitched anew once the tree stands
(stage 8.1, ``flow/scan_reorder.tcl``). Every link either stays in one clock
leaf (the flops on one net of the tree) or runs into a flop that is clocked no
later at FF. Each chain keeps its ports, clock and length from the scan
stitch. The leaves of a clock are taken latest first and shared out to its
chains, so that a chain holds leaves of about one arrival. The chain visits
them along a short path from ``scan_in[i]`` out into the die and back to
``scan_out[i]``, and walks the flops of each leaf by place, entering at one
that is clocked no later than the flop before it. On the 1.2 netlist this left
about 600 links that change leaf, against 7,000 after the stitch, for about
the same scan wire (44 mm). The stage writes the chain table that the
scan-shift check reads (``8_1_scan_reorder/chains.txt``) and the figures of
each chain (``links.txt``).

.. list-table:: Chains of flow-14
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 8
     - ``clk``
     - 1,173
     - inverted
   * - 1 to 6, 9 to 15
     - ``clk``
     - 1,174
     - same polarity
   * - 7
     - ``apb_clk``
     - 97
     - inverted

The chains hold all 17,705 flops. A chain with an odd number of flops inverts,
since each flop passes QN to the next SI. ``scan_en`` reaches the flops
through a tree of ``BUFx4`` buffers with at most 24 loads each, which the
repairs do not resize.

Threshold voltages
------------------

Synthesis maps to LVT and SLVT cells and prices SLVT five times higher, so it
takes them only where the clock needs them. Flops and clock gates come from
the LVT library alone, the clock tree is SLVT, hold buffers and spare cells
are LVT, and the only RVT cells are the taps. The specification
allows at most 32% SLVT.

.. list-table::
   :header-rows: 1

   * - layout
     - SLVT
     - LVT
     - RVT (taps)
     - run
   * - placed
     - 12,720 (10.5% of 121,643)
     - 100,564
     - 8,359
     - own checks on flow-14 (SLVT share)
   * - routed
     - 15,054 (11.3% of 133,299): 5,131 in the synthesized netlist, 620 clock
       buffers, and the rest from the repairs
     - 109,886
     - 8,359
     - share script on the final layout of flow-14

Leakage recovery
~~~~~~~~~~~~~~~~

The repairs take SLVT cells wherever a path needs speed at the moment they
run, and many of those paths end with slack to spare once the layout is
routed. Since flow-20, stage 11.2 (``flow/vt_recover.tcl``) gives such cells
back their LVT twin on the routed layout. The twins have the same outline and
pins, so no cell or wire moves and the stage needs no routing. It times the
functional mode at SS and FF on OpenROAD's extraction of the routed wires,
and:

* ranks every SLVT cell off the clock network by the worst setup slack
  through it, and tries those with at least ``RECOVER_SETUP_FLOOR`` +
  ``RECOVER_MIN_SPARE`` (35 ps), ``RECOVER_BATCH`` (200) at a time;
* after each batch, undoes the swaps of cells that fell under the floor of
  25 ps, half a round, those with the least slack before first;
* then, since a swap also changes the load that a cell's drivers see and the
  output slew of cells where its path is the slowest input, undoes the swaps
  on and near the worst path of every endpoint that fell under its bound
  (25 ps of setup at SS, the 11 ps of the routed hold repair at FF, or its own
  slack where it was under already), widening the search one level of fan-in
  at a time;
* times the shift mode once at the end, and stops the flow if its setup falls
  under the floor, its hold under 0, or a slew or capacitance limit breaks
  that held before.

The floor of 25 ps keeps release 1.4's 15.9 ps of setup at SS with about 9 ps
for the difference between this extraction and sign-off's.

.. list-table:: Leakage recovery on flow-20
   :header-rows: 1

   * - figure
     - before (stage 11.1)
     - after (final layout)
   * - SLVT cells
     - 26,137 (25.2% of logic cells)
     - 13,545 (12.0% of 112,601 cells with taps, ``make check-vt``)
   * - leakage at SS (the stage's own sum)
     - 4.247 mW
     - 3.721 mW
   * - worst setup at SS, ``func``
     - +14.9 ps
     - +14.9 ps (the stage's timing); +18.5 ps on the final extraction
   * - worst hold at FF, ``func`` / ``shift``
     - +11.2 / +11.2 ps
     - +11.2 / +11.2 ps
   * - power on the workload at TT
     - 80.448 mW (1.3, rec13)
     - 80.155 mW, leakage 2.094 mW (run power20)

12,592 cells changed flavour; 9,612 tried swaps were undone, 2,611 of them for
side effects in four rounds. The stage takes about a minute on 8 threads.

Main's layout, run flow-21, is a full run of the event-channel RTL with the
same settings (``runs/flow-21-event-channel.rst``). Its placement is new, and
routing left the worst setup at +10.1 ps on the stage's timing, below the
floor, and the stage left those endpoints as they were. The stage gave 9,069 cells their LVT twin
(SLVT 11.5% of the final layout), leakage at SS by its own sum fell from
4.093 to 3.700 mW, and sign-off read +13.2 ps of setup at SS and 80.233 mW.

Timing closure at 678.168 ps
----------------------------

Release 1.3 runs the same flow at 678.168 ps, with the constraints moved to
the new period and one RTL change. Timed with the new constraints, release
1.2's layout missed by 45.2 ps at SS on 1,375 endpoints, and the misses were
spread over every class of path, each one brought by 1.2's repair to just
above zero at 739.82 ps (``runs/speed-01.rst``). Wires were short on every
worst path (2 to 33 ps), and the logic was mostly LVT, so the gap lay in the
cells and not in placement.

* Vt and sizing. The repairs behind the tree and on the global routes close
  setup at the new period by themselves. They take the SLVT share from 12.3%
  to 22.1% of the cells (24,924 of 112,856) and upsize flops on the worst
  paths, against a cap of 32%. Nothing else in the flow changed, and the
  routed layout reads +15.9 ps at SS.
* Accumulators. Each lane accumulator adds into itself with its own adder
  (DR-17), so the group holds self-loops alone, +41.4 ps at SS in the
  final timing report.
* The iteration loop takes no stage (DR-19). Lane stage 1 closes at +23.3
  ps and the normalizer at +29.2 ps, so the loop keeps 21 of its 22 cycles.
* The clock tree is unchanged. Its insertion at SS is 387.0 ps, and the
  unshared part still costs 10 to 35 ps a path in derates. A shallower tree
  was held back, since it would move every hold path, the SRAM leads and the
  port-register offsets, and the repairs closed without it.

.. list-table:: Worst setup slack at SS by path class, ps (``make endpoint-slack``: the router's timer on the final extraction)
   :header-rows: 1

   * - class
     - 1.2 at 739.82 ps
     - 1.2 at 678.168 ps
     - 1.3 (flow-17)
   * - quantizer
     - +16.4
     - -45.3
     - +15.7
   * - lane stage 2 (product)
     - +25.6
     - -36.1
     - +20.1
   * - input port
     - +19.9
     - -41.8
     - +21.5
   * - lane stage 1 (broadcast operand)
     - +21.4
     - -40.3
     - +23.3
   * - normalizer and divider
     - +19.3
     - -42.4
     - +29.2
   * - accumulator group
     - +31.7 (cross A/B)
     - -30.0 (cross A/B)
     - +41.1 (self-loops only)

The first column is the second less the 61.65 ps that the period lost, since
the layout and its delays are the same.

Timing margins
--------------

Both modes carry the same margins, and every corner is timed with them.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - note
   * - setup uncertainty
     - 22 ps, every clock
     -
   * - hold uncertainty
     - 8 ps, every clock
     -
   * - on-chip variation
     - cell and net delays x 0.95 early, x 1.05 late
     -
   * - SRAM delays
     - x 0.90 early, x 1.10 late, in place of 5%
     - the macros have a typical view only, read at every corner
   * - hold left for the chip
     - at least +10 ps at FF in sign-off
     - the hold that the block keeps for the chip's own timing of it; the
       sign-off command's notes (*closing: tool traps between a stock flow
       and sign-off*, section "asap7, at 20,000 cells and more") report hold
       inside a block 4 to 6 ps worse in flat timing at a top

The repairs behind the clock tree aim hold at ``HOLD_MARGIN`` above zero at
FF, in functional and then in shift mode. The routed layout reads a few ps
less than the repairs' estimate, so the margin is set well above the +10 ps
that the chip needs. With 10 ps, the layout of flow-10 read only +5.0 ps at FF
(sign-off run whole3), into an SRAM write input. Flow-14 uses 18 ps.

Release 1.2 aims at 11 ps. With the chains stitched along the tree (see Scan
chains), the routed layout reads hold within 1 ps of the repairs' aim, where
release 1.0 lost 4.4 ps (18 ps aimed, +13.6 ps read). On the 1.2 netlist, hold
at FF read +11.2 ps on the global routes and +10.8 ps on the routed layout
before the repair below, and an aim of 13 ps gave +13.1 and +12.1 ps. The hold
repairs may take the kit's delay cells (``HB1xp67`` to ``HB4xp67``,
``HOLD_DELAY_CELLS``), which ``DONT_USE`` bars through its ``*xp*`` pattern.
Only the hold repairs lift that bar, so setup repair never takes them.

A last hold repair runs on the routed layout (stage 11.1,
``flow/hold_eco.tcl``), so that the bar no longer rests on a margin for what
routing moves. OpenROAD extracts the routed DEF as sign-off does, and every
input that misses ``ROUTED_HOLD_MARGIN`` (11 ps) at FF in either mode gets
delay cells in front of it. The new cells are placed beside their inputs with
every other cell held, and only their nets are routed again. An input whose
setup slack at SS is under 80 ps, more than the largest delay cell adds there,
is left as it is and named in the log.

``make check-hold-buffers`` counts the hold cells of the final netlist by the
inputs that they serve (scan input, SRAM input or other) and fails above
5,427, half the count of release 1.0.

.. list-table:: Worst slack of the final layout of flow-14, ps
   :header-rows: 1

   * - mode, check
     - SS
     - TT
     - FF
   * - functional, setup
     - +36.8
     - +159.6
     - +214.2
   * - functional, hold
     - +38.8
     - +24.1
     - +13.6
   * - shift, setup
     - +4,261.7
     - not run
     - +4,555.2
   * - shift, hold
     - +36.4
     - not run
     - +13.6

The SS and FF figures are the flow's final reports, which time the final DEF
with OpenROAD on the parasitics that sign-off also extracts. The TT figures
are own checks on flow-14 with the same script. The worst setup path at SS
ends in the quantizer (``u_quant.g_lane[1].u_lane.sum_plus[29]``). The worst
hold path at FF, in both modes, is the scan link from lane 0 of the quantizer
into ``u_quant.g_lane[1].u_lane.square_small[15]``, and the worst SRAM input
reads +16.5 ps at FF (write data of ``u_ingress.banks[0]``). No path fails in
any group.

Spare cells
-----------

Spare gates are spread over the core for fixes in the metal layers alone. The
core is divided into squares of about 50 um (``SPARE_PITCH``), which for
298.512 x 197.640 um gives 6 x 4 squares of 49.75 x 49.41 um. Each square whose
rows cover at least 15% of it (``SPARE_MIN_ROW_SHARE``) gets one cluster at
the centre of those rows, in free sites found after detailed placement from
the rows, the placed cells, the macros with their halos and the channel
blockages. All 24 squares qualify.

A cluster holds the cells of ``SPARE_CELLS``, all LVT:

.. list-table::
   :header-rows: 1

   * - cells
     - count in each cluster
   * - ``NAND2x1``, ``NOR2x1``, ``INVx2``
     - 8 each
   * - ``BUFx2``
     - 6
   * - ``AOI21x1``, ``OAI21x1``
     - 4 each
   * - ``AO22x1``
     - 3
   * - ``NAND2x2``, ``NOR2x2``, ``INVx4``, ``BUFx4``, ``AOI22x1``, ``OAI22x1``
     - 2 each
   * - ``BUFx8``
     - 1
   * - ``TIELOx1``
     - 15, each holding at most 8 inputs low (``SPARE_TIE_FANOUT``)

An ``AO22x1`` with an inverter stands in for a two-input multiplexer, which the
kit's library lacks. Every instance is named ``spare_<column>_<row>_...`` so
that an engineer change can find the nearest cluster, with column 0 at the
west edge and row 0 at the south edge. There are no spare flops, since a flop
with its clock tied would be an unclocked endpoint.

.. list-table:: Spare cells of flow-14
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 24, one in each square of the 6 x 4 grid
   * - spare cells, tie cells included
     - 1,656 (69 a cluster)
   * - area
     - 144.2 um2, 0.86% of the standard-cell area (16,759.2 um2)

.. list-table:: Cluster places of flow-14 (x, y in um)
   :header-rows: 1

   * - row
     - column 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 3
     - 27.04, 175.09
     - 73.38, 173.57
     - 110.78, 173.71
     - 192.04, 173.72
     - 229.57, 173.57
     - 275.80, 175.09
   * - 2
     - 27.04, 125.69
     - 76.79, 125.69
     - 126.54, 125.69
     - 176.29, 125.69
     - 226.04, 125.69
     - 275.80, 125.69
   * - 1
     - 23.47, 76.39
     - 68.51, 79.89
     - 123.16, 78.63
     - 179.73, 78.65
     - 234.23, 79.89
     - 279.33, 76.39
   * - 0
     - 24.29, 26.15
     - 73.62, 15.51
     - 124.96, 17.83
     - 177.89, 17.80
     - 229.18, 15.51
     - 278.53, 26.15

Metal-only changes
------------------

Once a release has gone to the chip, its base layers are fixed, and a change
of function is made in the metal layers with the spare gates. Release 1.1 is
the first such change (see :doc:`interface` for the two fields it changes).
Its RTL and testbench changes are patches in ``eco/``, which ``make`` applies
to copies in the build folder, so the 1.0 sources, constraints and flow stay
as they are and still rebuild the 1.0 layout.

The change is made on the routed 1.0 database by ``eco/eco.tcl``. It finds
the read multiplexers of ``prdata[0]`` and ``prdata[1]`` by tracing back from
those registers, and takes the inputs it needs from nets that are routed on M4
or below, since a net that gains a load is routed again. Where a term of the
logic runs higher (the ID select and the OR4 of address bits in the STATUS
select run on M5), the script taps the inverter's input or rebuilds the term
from its inputs. Each new gate is the free spare of its kind nearest to the
pins it connects, and every connection it makes is logged.

.. list-table:: Logic of release 1.1 in spare gates
   :header-rows: 1

   * - field
     - new read value
     - spare gates
   * - ``ID`` bit 0
     - bit 0's read value OR the ID select
     - ``INVx2``, ``NAND2x1`` (cluster 0,2)
   * - ``STATUS`` bit 1
     - bit 1's read value OR (STATUS select AND ``irq``)
     - ``NOR2x1`` x 3, ``NAND2x1`` (cluster 0,1), ``INVx2``, ``AO22x1``
       (cluster 0,2)

The router, asked to route only the touched nets, still moves the wires of
their neighbours to make way, on any layer. The first attempt, in place,
moved five other nets, three of them on M5 to M7. The script therefore holds
every other net with wire within 10 um of the touched pins (``ECO_HOLD_MARGIN``)
as special wiring, shape for shape, routes the touched nets alone from M2 to
M4 (``ECO_TOP_LAYER``), and ``eco/splice.py`` copies their new wiring into the
DEF written before the hold. ``eco/finish.tcl`` reads the spliced DEF, checks
the wiring and the routing rules, and writes the database, DEF and netlist.
The final parasitics, reports, GDS and views are made as for 1.0.

.. figure:: images/eco1.png
   :width: 45%

   The west edge of release 1.1 from y = 40 to 140 um (``make eco-picture``),
   with the 23 touched nets highlighted: the APB register file along the edge,
   spare cluster 0,1 at the lower end of the new wires and cluster 0,2 at the
   upper end.
