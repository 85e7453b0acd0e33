Integration notes
=================

Serpens-CSI is a flat hard block of 302.832 um by 201.960 um on ASAP7, with its
stream pins on the south edge and every other pin on the west edge. The chip
takes it as a LEF abstract, timing models at SS, TT and FF, the final netlist,
its parasitics and the GDS. This document gives what the chip needs to place,
route, clock, power and test it. The ports and registers are in
:doc:`interface`, and the floorplan, clock tree and grid of the block itself in
:doc:`physical_design`.

Figures name the run that made them. They come from run flow-14 (commit
ce44b1c) and from the project's own checks on it. The closing layout, run
flow-15 (commit cf9a63a), differs from it only in the names of the spare
cells' tie nets, with the same final timing. The power, IR drop and DRC
figures are from sign-off run whole6 on the layout of flow-15 and say so. The
sections "Release 1.3" and "Release 1.2" give what those releases change, and
their figures name their runs.

Views
-----

``make views`` builds the views from the final layout into the ``views``
folder of the flow, and ``make views-update`` copies the LEF and the three
timing models into ``views/`` in the repository, where they are committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``serpens_csi.lef``
     - abstract: size, pins, obstructions and supply pins (also in ``views/``)
   * - ``serpens_csi_ss.lib``, ``serpens_csi_tt.lib``, ``serpens_csi_ff.lib``
     - timing models of the functional mode, one a corner (also in ``views/``)
   * - ``serpens_csi.v``
     - final netlist, with the scan chains, clock tree and repair buffers
   * - ``serpens_csi_ss.spef``, ``serpens_csi_tt.spef``, ``serpens_csi_ff.spef``
     - parasitics of the routed block
   * - ``serpens_csi_func.sdc``, ``serpens_csi_shift.sdc``
     - the block's two modes, with the port budgets fixed to this layout's
       registers
   * - ``serpens_csi.gds``
     - layout; the two SRAM masters are empty, since the kit ships no layout
       for them
   * - ``estimator.order``, ``uci_encoder.order``
     - the south-edge pins of each neighbour, west to east
   * - ``manifest.txt``
     - size and SHA-256 checksum of each file, and the commit it was built from

The LEF is a ``CLASS BLOCK`` of 302.832 by 201.96 um. Its signal pins are
0.084 um by 0.024 um shapes on the die edge, it obstructs M1 to M7 over the
whole block, and its ``VDD`` and ``VSS`` pins are the M8 and M9 straps of the
block's mesh. It carries no antenna data, since the kit has no antenna rules.

Each timing model was written in a session of its own, with only that
corner's cell libraries and parasitics loaded, and with the clock pins left
undriven. Every arc counts from the ``clk`` or ``apb_clk`` pin and includes
the block's own clock tree, so the chip times the block with the clock at its
pin and adds no latency for the tree inside. Each clock-to-output arc comes in
two groups: the one with an ``sdf_cond`` carries the early times, for hold, and
the other the late times, for setup. The models cover the functional mode
only. Scan shift is timed flat from the netlist, the parasitics and the
shift-mode SDC. At 100 MHz it leaves a setup slack of +4,255.1, +4,451.1 and
+4,554.7 ps and a hold slack of +36.4, +21.8 and +13.6 ps at SS, TT and FF
(release run rel2).

The kit's extraction rules hold one corner, so the three parasitics files carry
the same RC. Chip-level flat timing reads the netlist, one of them and the SDC
of the mode.

Release 1.4 (not released)
--------------------------

Release 1.4 is to give the 1474.56 MHz grade a shallower ``clk`` tree, so
that the chip balances its own tree to about 300 ps of block insertion at SS
instead of 1.3's 387.0 ps (424 ps in the SS timing model), and ``apb_clk`` to
at most 70 ps instead of 101.9 ps. It is not signed off: the ``clk`` target
and the clock-power target are missed (``runs/clock-02.rst``,
``runs/clock-03.rst``), so 1.3 stays the release to integrate.

Main already carries the parts of 1.4 that are met: the ``apb_clk`` tree of
two levels and the leakage recovery (``runs/flow-20-leakage.rst``), on 1.3's
pins, pin order, outline and ``clk`` tree. Its RTL differs from 1.3's in the
crossing of the core's events (``runs/flow-21-event-channel.rst``), which
software sees only as the behaviour that the interface states: ``DEGENERATE``
with its ``DONE``, a report taken as a core reset asserts counted, and
``CORE_RESET`` after close resets. ``ID`` is unchanged. A chip that takes
main's views (layout flow-21) in place of 1.3's would see:

.. list-table:: Main (layout flow-21) against release 1.3 (flow's timing models; power from sign-off runs rec15 and rec13)
   :header-rows: 1

   * - item
     - release 1.3
     - main (flow-21)
   * - ``clk`` insertion in the timing models, SS / TT / FF
     - 424.0 / 317.0 / 258.8 ps
     - 423.9 / 319.4 / 263.2 ps
   * - ``apb_clk`` insertion, SS / TT / FF
     - 106.7 / 79.8 / 65.9 ps
     - 54.3 / 44.0 / 38.8 ps
   * - power on the workload at TT (estimate)
     - 80.45 mW (clock 5.97, leakage 2.19)
     - 80.23 mW (clock 5.86, leakage 2.09)
   * - pins, pin order, LEF abstract
     - equal to 1.2's
     - equal to 1.3's

The chip would re-balance ``apb_clk`` by about -52 ps at SS; ``clk`` moves by
at most 4.4 ps (at FF). The netlist, parasitics and GDS are new, so scan
patterns would come from main's netlist. Insertion figures are read as for
release 1.3 below.

Release 1.3
-----------

Release 1.3 is the 1474.56 MHz grade: ``clk`` at 678.168 ps in functional
mode, with the function, ``ID`` (0x53430101), outline, pins, pin order, macro
placement and power grid of release 1.2. APB and scan shift stay at 100 MHz.
Its RTL differs from 1.2's in one place: each lane accumulator has an adder
of its own (DR-17), which software cannot see. The layout is new, so the
netlist, parasitics, GDS and timing models of 1.3 replace 1.2's as a whole,
and scan patterns must be generated from the 1.3 netlist.

.. list-table:: What release 1.3 changes for the chip (1.2: sign-off run rec12 on layout flow-16; 1.3: sign-off run rec13 on layout flow-17)
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - ``clk`` period in functional mode
     - 739.82 ps
     - 678.168 ps
   * - block share of a stream path (296 ps outside / 333 ps outside)
     - 444 / 407 ps
     - 382 / 345 ps
   * - ``rst_n`` and scan port budgets (half the period)
     - 369.91 ps
     - 339.084 ps
   * - ``apb_clk`` to ``clk`` crossing bound (one period)
     - 739.82 ps
     - 678.168 ps
   * - ``clk`` insertion in the timing models, SS / TT / FF
     - 430.5 / 322.8 / 265.9 ps
     - 424.0 / 317.0 / 258.8 ps
   * - ``apb_clk`` insertion, SS / TT / FF
     - 86.4 / 65.6 / 54.7 ps
     - 106.7 / 79.8 / 65.9 ps
   * - power on the workload at TT (estimate)
     - 76.7 mW at 739.82 ps
     - 80.4 mW at 678.168 ps (SRAM 49.3, sequential 12.1, clock 6.0, combinational 13.0)
   * - hold slack inside the block, FF
     - +11.1 ps
     - +11.0 ps
   * - pins, pin order, LEF abstract
     - equal to 1.0's
     - equal to 1.2's

Insertion figures are the ``max_clock_tree_path`` fall arcs of the committed
models at their smallest input slew (1.2's FF figure read that way is
265.9 ps). The chip's tree must be balanced to the 1.3 models, and its
stream neighbours must meet the 296 ps and 333 ps budgets at the faster
clock. A chip that keeps the 1351.68 MHz grade takes release 1.2.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.1 function on the same outline,
pins, pin order, macro placement and power grid, built to cut power. It reads
the same ``ID`` (0x53430101), since software sees the same registers and
behaviour. Each SRAM is now clocked only in its access cycles through a clock
gate of its own, 44 register groups have gates of their own, the scan chains
are stitched anew after the clock tree, and hold is repaired with delay cells
(:doc:`specification`, section "Clocks and resets", and :doc:`physical_design`).

.. list-table:: What release 1.2 changes for the chip (release 1.0: sign-off run whole6; 1.2: sign-off run rec12 on layout flow-16)
   :header-rows: 1

   * - item
     - release 1.0 and 1.1
     - release 1.2
   * - power on the workload at TT (estimate)
     - 114.6 mW
     - 76.7 mW
   * - of it SRAM (46.0 mW the limits' fixed share)
     - 77.5 mW
     - 49.2 mW
   * - sequential, clock, combinational
     - 16.3, 6.6, 14.3 mW
     - 11.2, 5.3, 11.0 mW
   * - leakage at TT
     - 2.10 mW
     - 2.04 mW
   * - ``clk`` insertion in the timing models, SS / TT / FF
     - 361.8 / 275.9 / 220.8 ps
     - 430.5 / 322.8 / 258.8 ps
   * - ``apb_clk`` insertion, SS / TT / FF
     - 61.6 / 47.6 / 40.0 ps
     - 86.4 / 65.6 / 54.7 ps
   * - hold slack inside the block, FF
     - +13.6 ps
     - +11.1 ps
   * - pins, pin order, LEF abstract
     - as listed below
     - equal to 1.0's
   * - scan chains
     - 16, stitched by place
     - 16 on the same ports, stitched anew by clock leaf: patterns must be
       generated from the 1.2 netlist

The timing models change with the deeper tree. The clock-to-output arcs of
the ``clk`` outputs grow by up to 137 ps at SS (``est_ready``), 101 ps at TT
and 81 ps at FF, and the hold constraints of the inputs by up to 46 ps at FF,
since both follow the register arrival, which the gates moved later. The
chip's clock tree must be balanced again to the new insertion, from the
models in ``views/`` (compared with 1.0's models by the views comparison of
commit 9b3c2c2, ``eco/compare_views.py``, on the committed files). Both
view SDCs now carry the clock-path slew limit of 50 ps. The netlist,
parasitics and GDS of 1.2 replace 1.0's and 1.1's as a whole.

Release 1.1
-----------

Release 1.1 is a metal-only change of release 1.0: ``ID`` reads 0x53430101,
its low byte being the metal revision, and ``STATUS`` bit 1 reads the
register that drives ``irq`` (:doc:`interface` gives both fields in each
release). Every other bit, register, port and pin is as in 1.0. The logic is
made of eight spare gates, rewired in the metal layers, and no cell was added,
removed, moved or resized (:doc:`physical_design` describes the change, and
``runs/eco-01.rst`` is its record).

.. list-table:: What release 1.1 changes
   :header-rows: 1

   * - item
     - release 1.1 against 1.0
   * - masks (``make eco-masks``)
     - M1, V1, M2, V2, M3, V3 and M4 changed; the base layers, V4 and
       M5 to M9 are unchanged (M1 only in the landing pads of new V1 vias)
   * - spare gates used
     - 8 of 1,296: ``spare_0_1_NOR2x1_0``, ``_3`` and ``_6``,
       ``spare_0_1_NAND2x1_4``, ``spare_0_2_INVx2_6`` and ``_7``,
       ``spare_0_2_NAND2x1_6``, ``spare_0_2_AO22x1_0``
   * - spare gates left
     - 1,288, with every cluster but 0,1 and 0,2 complete; cluster 0,1 keeps
       5 of its 8 ``NOR2x1`` and 7 ``NAND2x1``, cluster 0,2 keeps 6
       ``INVx2``, 7 ``NAND2x1`` and 2 ``AO22x1``
   * - nets
     - 23 routed again on M2 to M4, eight of them new; no other net changed

The chip takes the views of release 1.1 from ``views/eco1/`` and from the
``eco1/views`` folder of the flow, which ``make views`` builds beside 1.0's.
The LEF is equal to 1.0's. The timing models differ only in the APB
address and ``irq`` arcs, by amounts that the 10 ns APB period absorbs:

.. list-table:: Timing models of release 1.1 against 1.0, at the smallest slew and load (``make eco-views-diff``, ECO run eco1)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup of ``apb_paddr[11:2]``
     - +94.4 to +104.6 ps
     - +64.9 to +75.2 ps
     - +46.5 to +57.6 ps
   * - clock-to-output of ``irq``
     - +17.2 ps
     - +11.3 ps
     - +7.8 ps
   * - every other arc of the 76 to 87 pins that differ
     - under 1 ps
     - under 1 ps
     - under 1 ps

The address setup grows because every address bit now reaches
``prdata[0]`` or ``prdata[1]`` through the spare gates, whose clusters lie 20
to 40 um from the register file, and ``irq`` drives one more gate. The netlist, parasitics and GDS of 1.1 replace 1.0's as a whole.

Neighbours and pins
-------------------

The channel estimator abuts the west half of the south edge and the UCI
encoder the east half. Their pins follow the order files exactly, on M5 at a
pitch of 0.96 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - pitch
     - span (um)
   * - south, estimator: ``est_valid``, ``est_ready``, ``est_data[0]`` to ``[127]``
     - M5
     - 130
     - 0.96 um
     - x = 14.868 to 138.708
   * - south, UCI encoder: ``rpt_valid``, ``rpt_ready``, ``rpt_last``, ``rpt_data[0]`` to ``[63]``
     - M5
     - 67
     - 0.96 um
     - x = 194.364 to 257.724
   * - west: scan chains 0 to 7, then ``scan_mode``, ``scan_en``, ``rst_n``,
       ``clk``, ``apb_clk``, ``apb_rst_n``, APB and ``irq``, then scan chains
       8 to 15, south to north
     - M4
     - 120
     - 1.614 um
     - y = 4.967 to 196.993

The chip routes no signal over the block. M1 to M7 are obstructed, and M8 and
M9 carry only the block's supply mesh, which the chip's grid joins (see
`Power`_).

Clocks
------

``clk`` and ``apb_clk`` are asynchronous. Every path between them ends in a
synchronizer or in a held bus that a synchronized enable qualifies, but one of
these needs a bound on the delay from ``apb_clk`` to ``clk``. When a report
starts, the core copies ``CFG`` on a ``clk`` edge, and ``CFG`` must be stable
for a core cycle around that edge. The functional-mode constraints bound every
path from ``apb_clk`` to ``clk`` to one core period (678.168 ps in release
1.3, 739.82 ps before), and that
bound is what keeps the copy whole. The chip must keep this maximum delay when
it times the block flat, and must run ``clk`` at its specified period. A run
with a core period above about 3.5 ns, far outside the specification, showed
a ``CFG`` write accepted during a report.

The block's insertion delay runs from each clock pin to its registers.
Balance the chip's tree by giving each clock pin the mean register arrival as
its insertion delay, so that the block's registers and the neighbours'
registers see the same edge together. This is for building the chip's tree
only, since the timing models already count the block's insertion.

.. list-table:: Clock arrival from the pin, ps (own checks on flow-14)
   :header-rows: 1

   * - clock, corner
     - registers min / mean / max
     - port registers mean
     - SRAMs mean
   * - ``clk``, SS
     - 321.5 / 332.4 / 344.1
     - 330.1
     - 303.4
   * - ``clk``, TT
     - 248.0 / 256.4 / 266.3
     - 254.2
     - 230.7
   * - ``clk``, FF
     - 207.1 / 214.5 / 223.7
     - 212.3
     - 190.8
   * - ``apb_clk``, SS
     - 65.0 / 65.6 / 66.0
     - 65.6
     -
   * - ``apb_clk``, TT
     - 50.2 / 50.6 / 50.9
     - 50.6
     -
   * - ``apb_clk``, FF
     - 41.7 / 42.3 / 42.6
     - 42.3
     -

These arrivals are timed by OpenROAD on the final parasitics, with the
extraction that sign-off also uses. On the layout of flow-15 that extraction
and timer read the functional setup slack at SS and the hold slack at FF
exactly as sign-off run whole6 did.

The SRAMs are clocked 16 to 53 ps ahead of the registers, so that their 50 ps
of hold costs few buffers. The lead is inside the block and in its timing
models, and needs nothing from the chip.

Port timing
-----------

The functional-mode budgets count from the mean clock arrival at the block's
registers. If the chip balances its tree as above, an input budget is the
time after the clock edge at which the neighbour's data reaches the pin, and
an output budget is what the block leaves the neighbour of the 678.168 ps
period. The columns at SS, TT and FF give the same limits counted from the
edge at the ``clk`` pin for release 1.3, from the mean register arrival of
layout flow-17 (387.0, 296.6 and 246.8 ps, own clock check), with the block's
22 ps of setup uncertainty in the output times.

.. list-table:: Functional mode, ``clk`` ports, ps
   :header-rows: 1

   * - port
     - budget
     - at the pin, SS
     - TT
     - FF
   * - ``est_data``, ``est_valid`` (in)
     - arrive by 296 after the clock
     - by 683.0
     - by 592.6
     - by 542.8
   * - ``rpt_ready`` (in)
     - arrive by 333 after the clock
     - by 720.0
     - by 629.6
     - by 579.8
   * - ``est_ready`` (out)
     - leave 333 for the estimator
     - valid by 710.2
     - valid by 619.8
     - valid by 570.0
   * - ``rpt_data``, ``rpt_valid``, ``rpt_last`` (out)
     - leave 296 for the encoder
     - valid by 747.2
     - valid by 656.8
     - valid by 607.0

Every input may change from the clock edge at the block's registers on (a
minimum input delay of 0), and every output holds until then. The other ports
have these budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - APB inputs and outputs, ``irq``
     - ``apb_clk``
     - 5 ns of the 10 ns period outside the block
     - 5 ns of 10 ns
   * - ``rst_n``
     - ``clk``
     - 339.084 ps (half the period; 369.91 ps up to 1.2)
     - 5 ns of 10 ns
   * - ``apb_rst_n``
     - ``apb_clk``
     - 5 ns
     - 5 ns of 10 ns
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` (functional), both clocks (shift)
     - 339.084 ps (half the period; 369.91 ps up to 1.2)
     - 5 ns of 10 ns

The ports meet these with room. The table below is release 1.0's (own checks
on flow-14). On release 1.3's layout the worst stream paths at SS keep
+21.5 ps from ``est_valid``, +27.0 ps from ``rpt_ready``, +70.6 ps to
``est_ready`` and +124.3 ps to ``rpt_valid`` (``make endpoint-slack`` on
flow-17, ``ports.rpt``).

.. list-table:: Worst port slack, functional mode, ps
   :header-rows: 1

   * - ports, check
     - SS
     - TT
     - FF
     - worst port
   * - stream outputs, setup
     - +163.7
     - +233.1
     - +268.2
     - ``est_ready``
   * - stream outputs, hold
     - +102.6
     - +65.1
     - +46.3
     - ``rpt_data``
   * - stream inputs, setup
     - +62.0
     - +159.6
     - +214.2
     - ``est_valid``, at FF ``rpt_ready``
   * - stream inputs, hold
     - +58.8
     - +40.8
     - +25.5
     - ``est_data``, ``rpt_ready``
   * - APB inputs, hold
     - +38.8
     - +26.8
     - +15.8
     - ``apb_psel``, ``apb_pwdata``

The worst setup path of the whole block at TT and FF starts at a stream input
(+159.6 and +214.2 ps).

Margins
-------

The block is timed with 22 ps of setup and 8 ps of hold uncertainty on every
clock, cell and net delays derated by 5% either way, and the SRAMs' own delays
by 10%. The block keeps at least +10 ps of hold at FF for the chip's own
timing of it. The notes of the sign-off command (*closing: tool traps between
a stock flow and sign-off*, section "asap7, at 20,000 cells and more") report
hold inside a block 4 to 6 ps worse in flat timing at a top than in the block's
own run, which this margin covers. The final layout of flow-14 keeps +13.6 ps at FF in both modes, on a scan
link inside the quantizer, and +16.5 ps at its tightest SRAM input (write data
of ``u_ingress.banks[0]``). Its worst setup slack is +36.8 ps at SS. These are
the flow's final reports, timed by OpenROAD on the extraction that sign-off
uses, and :doc:`physical_design` gives every mode and corner.

Power
-----

The block has one supply pair. Its supply pins are the M9 straps, 1.6 um wide
and running the core height (y = 2.15 to 199.81 um): 28 VSS straps at
x = 4.86 + 10.8 k um and 27 VDD straps at x = 10.26 + 10.8 k um. The M8
straps (horizontal, the same widths and pitch, VSS from y = 4.86 um) are pins
too. The chip's grid joins the block at these straps, and should reach every
one of them, since the block's drop was computed with all 55 fed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, VDD
     - 0.79% (5.55 mV at 0.70 V), at a clock leaf buffer near (83.6, 104.0) um
     - sign-off run whole6 (layout flow-15)
   * - static IR drop, VSS
     - 0.68% (4.76 mV), near (161.4, 129.1) um
     - sign-off run whole6 (layout flow-15)

The limit of 3% a rail covers the whole path from the chip's supply to the
cells, so the block and the chip's grid share it. With the block's 0.79%, the
chip's grid may drop at most 2.21% (15.4 mV at 0.70 V) up to the block's M9
straps. The SRAM power used for the block's drop is 3 mW for each
``fakeram_256x128`` and 4 mW for each ``fakeram7_64x256`` at full activity.

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1

   * - total
     - SRAMs
     - clock tree
     - leakage
     - run
   * - 114.6
     - 77.5
     - 6.6
     - 2.1
     - sign-off run whole6 (layout flow-15)

The workload runs ``clk`` at 0.74 ns and ``apb_clk`` at 10 ns for 36.7 us.
Release 1.3's power figure comes from the same cycles with ``clk`` at
0.678 ns, for 33.7 us.
Its activity comes from a simulation without cell delays, so glitch power is
left out.

Leakage was measured on the final layout of flow-14 at all three corners,
with each corner's libraries, the final parasitics, the functional-mode SDC
and OpenROAD's default activity (own checks on flow-14, ``report_power``).

.. list-table:: Leakage of flow-14, mW
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs (estimate)
     - total
   * - SS (0.63 V, 100 C)
     - 2.02
     - 1.80
     - 3.83
   * - TT (0.70 V, 25 C)
     - 0.26
     - 1.80
     - 2.06
   * - FF (0.77 V, 0 C)
     - 0.15
     - 1.80
     - 1.96

The kit characterizes SS at 100 C and FF at 0 C, so the cells leak most at SS
and least at FF. The SRAM views give one typical figure, 0.129 mW a macro,
which is read at every corner, so the SRAM column is an estimate.

Resets and power-on
-------------------

Both resets may be asserted and released at any time, and the block times both
edges internally. At power-on:

1. Bring up the supply with ``scan_mode`` and ``scan_en`` low and both resets
   asserted.
2. Start ``clk`` and ``apb_clk``.
3. Hold ``rst_n`` and ``apb_rst_n`` low together for at least 8 ``apb_clk``
   cycles (80 ns at 100 MHz), with both clocks running.
4. Release them in either order. ``apb_pready`` stays low for 4 ``apb_clk``
   cycles after the APB domain leaves reset, so an early access only waits.
5. Clear ``INT_STATUS`` once, since ``CORE_RESET`` is set when ``rst_n`` is
   released 50 ns or more after ``apb_rst_n`` (at 100 MHz ``apb_clk``), and
   can be set from 15 ns. Then write ``CFG`` and set ``ENABLE``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n`` alone
     - 8 ``clk`` cycles (5.4 ns)
   * - ``apb_rst_n`` alone
     - 4 ``apb_clk`` cycles (40 ns at 100 MHz)
   * - both, at power-on
     - low together for 8 ``apb_clk`` cycles, both clocks running

After a core reset
------------------

A core reset drops the report in progress. The block does not know how far
the estimator or the UCI encoder had got, so both must restart at a report
boundary: the estimator sends the next report from its first word, and the
encoder discards a partial report (one whose ``rpt_last`` it never saw).
Software sees ``CORE_RESET`` once the reset has ended and then clears and sets
``ENABLE``. The block takes no estimate word until then. A report whose
``rpt_last`` the encoder took is complete even when the reset asserted at that
edge, and its ``DONE`` is set no later than the ``CORE_RESET``, so once
software has cleared ``INT_STATUS`` on ``CORE_RESET`` the next ``DONE``
belongs to the next report.

Core resets close together can set ``CORE_RESET`` twice, the second time
after the last reset has ended (interface, Resets), and possibly after
software has re-armed. If ``CORE_RESET`` is set again and ``STATUS.BUSY``
reads 1, the core has started the next report after the last reset, so
software only clears the bit and leaves the estimator and the encoder running.
With ``BUSY`` at 0 it restarts them and clears and sets ``ENABLE`` again.

Scan
----

The block has 16 full-scan chains, each on one clock, from ``scan_in[i]`` to
``scan_out[i]``. A chain with an odd number of flops returns its input
inverted.

.. list-table:: Chains (flow-14)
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

Chains are numbered by where their flops lie, so the ``apb_clk`` chain can
take another number in a new layout. The test program should take the chain
table from the layout it tests.

Test holds ``scan_mode`` high throughout. ``scan_en`` is high to shift and low
to capture. Both clocks shift at up to 100 MHz, so a load of the longest chain
takes 1,174 cycles (11.74 us). In scan mode every clock gate is open while
``scan_en`` is high, and each reset input drives its domain's internal reset
directly, so ``rst_n`` and ``apb_rst_n`` are held high while the chains shift.
The shift check of the project does exactly that, and all 16 chains passed it
(own checks on flow-14, 2,412 cycles).

In functional operation ``scan_mode`` and ``scan_en`` are tied to 0, the
``scan_in`` pins may be tied low, and the ``scan_out`` pins carry no function.

Spare cells
-----------

Clusters of spare gates (NAND2, NOR2, inverters, buffers, AOI, OAI and AO22
with an inverter for a multiplexer) let a fix be made in the metal layers
alone. Flow-14 has 24 clusters, one in each square of a 6 x 4 grid of
49.75 x 49.41 um, with 1,656 cells in all (144.2 um2). Their instances are
named ``spare_<column>_<row>_...``, with column 0 at the west edge and row 0
at the south edge, and their inputs are tied low through tie cells.
:doc:`physical_design` gives the rule, the cells of a cluster and the place of
each cluster.

Estimates
---------

The SRAM macros have abstract views with a typical timing corner only, read at
every corner with a 10% derate, and no layout. The following figures rest on
them and are estimates:

* every timing figure on a path to or from an SRAM, including the tightest
  SRAM input (+16.5 ps of hold at FF) and the SRAMs' minimum period;
* the SRAM clock arrivals and their lead on the registers;
* the SRAM power (77.5 mW of the 114.6 mW at TT, sign-off run whole6 on the
  layout of flow-15), the SRAM leakage (1.80 mW at every corner) and the IR
  drop;
* DRC and LVS, which take the SRAMs as black boxes with their LEF pins. In
  sign-off run whole6 (layout flow-15) DRC also ran on a sample of 131 of the
  die's 651 windows.
