Layout of release 1.2
=====================

Release 1.2 is a full layout of the 1.1 function on the frozen outline, pins,
pin order, macro placement and power grid of 1.0. Its RTL adds a clock gate
in front of each SRAM (commit 05e958c) and 44 gates on register groups
(commit dc4017d, ``runs/synth-08-register-gates.rst``), and the flow changes
the clock tree, the scan order and the hold repair (commit 746b697). Run
flow-16 is ``make final gds views`` at commit fff206a, built in
``build/flow6``.

Hold repair at its cause
------------------------

Release 1.0 had 10,854 hold buffers. Traced to the pins they feed, 9,750 sat
on scan links, 727 on functional data, 287 on SRAM inputs and 90 on mixed
sinks (``make check-hold-buffers FLOW_DIR=build/flow5``). The chains were
stitched by place after global placement, before the clock tree, so a link
often ran from an earlier-clocked leaf into a later-clocked one, and its two
clock paths part high in the tree, where the early and late derates do not
cancel.

Three changes, judged one at a time on the netlist of the merged 1.1 RTL
(commit f8d7609), at global route:

* The chains are stitched anew once the tree stands (stage 8.1,
  ``flow/scan_reorder.tcl``). Every link stays in one clock leaf or runs into
  a flop that is clocked no later at FF. Links that change leaf fell from
  6,979 to 637, with 43.8 mm of scan wire against 44.4.
* Hold repair may use the HB delay cells, which the platform's ``*xp*``
  pattern bars. The flow frees them just for each hold repair, so setup
  repair never picks them.
* The placement-stage margin drops from 18 to 11 ps, and stage 11.1
  (``flow/hold_eco.tcl``) extracts the routed layout and gives delay cells
  to any endpoint under 11 ps in either mode, with every other cell locked.
  Margin 11 alone read +10.8 ps on the routed layout and margin 13 +12.1 ps,
  so 11 is the smallest that clears +10 ps, and the routed repair keeps it
  there whatever the router moves.

.. list-table:: Hold cells at global route, merged 1.1 netlist (trial runs in ``build/flow-h``)
   :header-rows: 1

   * - run
     - hold cells (scan / SRAM / functional / mixed)
     - setup SS, ps
     - hold FF func / shift, ps
     - area, um2
   * - flow of release 1.0
     - 13,856 (10,700 / 1,168 / 1,867 / 121)
     - +16.3
     - +17.9 / +17.9
     - 38,471
   * - re-stitched chains
     - 9,030 (6,267 / 983 / 1,723 / 57)
     - +10.1
     - +17.8 / +17.8
     - 38,044
   * - and delay cells
     - 7,846 (6,216 / 920 / 656 / 54)
     - +7.0
     - +17.8 / +17.8
     - 37,846
   * - and the tree below, margin 18
     - 7,038 (5,934 / 574 / 511 / 19)
     - +21.2
     - +18.0 / +18.0
     - 37,783
   * - margin 11 and the routed repair
     - 1,136 (201 / 359 / 576 / 0)
     - +8.7
     - +11.2 / +11.2
     - 37,404

The flow of release 1.0 gives 13,856 hold cells on this netlist, 3,000 more
than on 1.0's own, since the per-macro gates clock the SRAMs from other
places in the tree.

Clock tree and its slew
-----------------------

Both SDCs now set ``set_max_transition -clock_path 50`` on every clock. The
old tree read 62.1 ps at SS on the merged netlist. Two causes were found on
the paths: a ``BUFx4`` driving a 105 um net read 55 ps at its own output,
and the SRAM gates that ``cts.tcl`` moves up the tree were placed halfway to
their tap, which left the gate's weak output 50 to 70 um of wire (up to 80 ps
at SS). The tree is now built from ``BUFx8`` and ``BUFx12`` only, and each
SRAM gate sits beside its macro, fed from its tap through ``BUFx12``
repeaters at most 60 um apart. The taps of the branch are tried in turn,
each timed with its repeaters, and the one nearest the 50 ps lead is kept.

Final layout
------------

.. list-table:: Flow-15 (release 1.0) and flow-16 (release 1.2), the flow's final reports
   :header-rows: 1

   * - figure
     - flow-15
     - flow-16
   * - setup, func, SS
     - +36.8 ps
     - +16.5 ps
   * - setup, accumulator group, SS
     - +71.6 ps
     - +35.0 ps
   * - hold, func and shift, FF
     - +13.6 ps
     - +11.1 ps
   * - hold cells (scan / SRAM / functional / mixed)
     - 10,854 (9,750 / 287 / 727 / 90)
     - 1,471 (403 / 70 / 996 / 2)
   * - ``clk`` register arrival, mean at SS / FF
     - 332.6 / 214.5 ps
     - 389.8 / 249.6 ps
   * - SRAM lead on the register mean, SS
     - 17.3 to 52.9 ps
     - 37.0 to 78.4 ps
   * - synthesized cells, clock gates
     - 104,070, 11
     - 91,360, 69
   * - cells and macros, area after the routed repair
     - 38,050 um2
     - 36,540 um2

The deeper ``clk`` tree is the cost of the gates: a group gate adds a stage
in front of 10,173 register bits, and the SRAM gates add their repeaters.
The setup margin at SS fell from +36.8 to +16.5 ps. Of the 1,471 hold cells,
1,005 are ``HB1xp67``, 292 ``HB2xp67``, 77 ``HB3xp67`` and 34 ``HB4xp67``.
