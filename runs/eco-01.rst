Release 1.1 engineering change
==============================

Release 1.1 changes two APB register fields of release 1.0 in the metal
layers alone: ``ID`` reads 0x53430101 (metal revision 0x01) and ``STATUS``
bit 1 reads the ``irq`` register. The change runs on the routed database of
the closing layout flow-15 (``make eco-final``, stage folder ``eco1``), with
the RTL and bench changes as patches in ``eco/``. This record covers ECO run
eco1 (commit 190de96) and the sign-off runs on it.

Logic and spare gates
---------------------

``eco/eco.tcl`` traced the read multiplexers back from ``prdata[0]``,
``prdata[1]`` and ``prdata[22]`` (whose read value is the ID select alone)
and from the BUSY synchronizer, and took only nets routed on M4 or below.
The ID select (``_021300_``) and the OR4 of address bits in the STATUS select
(``_021283_``) run on M5, so the first is taken inverted from its
inverter's input (``_021299_``), and the second is rebuilt from its four
address inputs. Its log, ``eco1/route/eco.txt``:

::

    read value bit 0 _021303_, ID select inverted _021299_
    spare spare_0_2_INVx2_6 (INVx2_ASAP7_75t_L) at 26.62 123.93 um, 39.8 um from its pins
    spare spare_0_2_NAND2x1_6 (NAND2x1_ASAP7_75t_L) at 26.95 124.47 um, 28.2 um from its pins
    move _178169_/A3 from _021303_ to eco1_id_value
    read value bit 1 _021296_, STATUS select terms _021283_ (rebuilt from net11721, net11722, net11717, net11718) and _021290_, irq inverted _017705_
    spare spare_0_1_NOR2x1_6 (NOR2x1_ASAP7_75t_L) at 23.44 74.52 um, 40.0 um from its pins
    spare spare_0_1_NOR2x1_0 (NOR2x1_ASAP7_75t_L) at 22.79 75.33 um, 33.8 um from its pins
    spare spare_0_1_NAND2x1_4 (NAND2x1_ASAP7_75t_L) at 22.36 75.87 um, 17.1 um from its pins
    spare spare_0_1_NOR2x1_3 (NOR2x1_ASAP7_75t_L) at 22.52 77.22 um, 32.2 um from its pins
    spare spare_0_2_INVx2_7 (INVx2_ASAP7_75t_L) at 26.89 123.66 um, 37.9 um from its pins
    spare spare_0_2_AO22x1_0 (AO22x1_ASAP7_75t_L) at 25.92 123.39 um, 30.3 um from its pins
    move _178170_/A1 from _021296_ to eco1_status_value
    spare gates used: 8
    nets touched: 23

Eight spare gates of 1,296 were used, and 1,288 are left. The cells touched
are these eight and the two AO32 read multiplexers whose input was moved
(``_178169_`` for ``prdata[0]``, ``_178170_`` for ``prdata[1]``). The 23 nets
touched are eight new ones (``eco1_id_value``, ``eco1_id_value_low``,
``eco1_irq``, ``eco1_status_address_any``, ``eco1_status_address_low_0`` and
``_1``, ``eco1_status_select``, ``eco1_status_value``), nine existing nets
that gained or lost a load (``_017705_``, ``_021290_``, ``_021296_``,
``_021299_``, ``_021303_``, ``net11717``, ``net11718``, ``net11721``,
``net11722``) and six tie nets of the two clusters whose spare inputs were
taken (``spare_0_1_low_1`` to ``_3``, ``spare_0_2_low_1``, ``_5`` and
``_13``).

Routing
-------

The first attempt destroyed the wires of the touched nets and ran the
router's incremental global and detailed route in place, with the touched
nets held to M2 to M4. It finished with 0 violations, but a comparison of
the DEF with 1.0's showed 28 changed nets: the 23 and five neighbours that
the router had moved to make way near the spare pins, three of them with
wire on M5 to M7 (``_104435_`` on M2 to M7, ``_009814_`` and
``spare_0_1_low_11`` on M4 and M5). The frozen layers would have changed.

The second attempt, the one kept, holds every other net with wire within
10 um of the touched pins as special wiring, shape for shape (15,564 nets,
489,962 shapes, region -7.7 to 39.3 um by 41.6 to 137.9 um), routes the
touched nets alone, and splices their wiring into the DEF written before the
hold. The router closed in three passes (4, 1, 0 violations) and the whole
stage took 15 s. The splice left exactly the 23 touched nets changed, all on
M2 to M4 with vias V1 to V3. ``eco/finish.tcl`` then found 0 wiring faults
and 0 routing violations; on a splice with ``eco1_irq`` left out on purpose
it stopped with 1 wiring fault and 1 violation.

.. list-table:: GDS layers against release 1.0 (``make eco-masks``)
   :header-rows: 1

   * - layer
     - shapes removed / added in the top cell
     - via placements removed / added
   * - M1 (19/0)
     - 0 / 0
     - 32 / 40 (V1 landing pads)
   * - V1 (21/0)
     - 0 / 0
     - 32 / 40
   * - M2 (20/0)
     - 61 / 110
     - 75 / 173
   * - V2 (25/0)
     - 0 / 0
     - 43 / 133
   * - M3 (30/0)
     - 37 / 147
     - 49 / 259
   * - V3 (35/0)
     - 0 / 0
     - 6 / 126
   * - M4 (40/0)
     - 3 / 64
     - 6 / 126
   * - V4 to M9, base layers
     - unchanged
     - unchanged

Timing before and after
-----------------------

The flow's final reports (OpenROAD on the final DEF and its extraction, as
sign-off times it), worst slack in ps. Only the APB setup slack moves, by the
length of the new paths through the spare gates. Sign-off's figures of the
1.1 layout (run eco1-rec1, below) equal 1.0's record in every slack item.

.. list-table:: Worst slack, ps, release 1.0 (flow-15) and 1.1 (eco1)
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - setup, func, SS, ``clk``
     - +36.8
     - +36.8
   * - setup, func, SS, ``apb_clk``
     - +4,643.6
     - +4,573.3
   * - setup, func, FF, ``apb_clk``
     - +4,789.2
     - +4,753.0
   * - setup, shift, SS, ``clk`` / ``apb_clk``
     - +4,261.7 / +4,505.3
     - +4,261.6 / +4,505.2
   * - hold, func, FF, ``clk`` / ``apb_clk``
     - +13.6 / +15.8
     - +13.6 / +15.8
   * - hold, func, SS, ``clk`` / ``apb_clk``
     - +38.9 / +38.8
     - +38.9 / +38.8
   * - hold, shift, FF, ``clk`` / ``apb_clk``
     - +13.6 / +14.7
     - +13.6 / +14.7
   * - hold, shift, SS, ``clk`` / ``apb_clk``
     - +38.9 / +36.4
     - +38.9 / +36.4

Checks
------

Sign-off run eco1-rec1 (``signoff run signoff/serpens_csi_eco1.toml --only
logic,timing,layout,decks --record -j 7``) passed every check it ran, in
42 min, and wrote the 1.1 figures to ``runs/signoff.csv``:

::

    PASS  frozen       16 of 16 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 806 s
    PASS  equiv        6 of 6 items passed, 871 s
    PASS  slack        36 of 36 items passed, 1199 s
    PASS  rtl          7 of 7 items passed, 1668 s
    PASS  drc          3 of 3 items passed, 1704 s
    PASS  routing      6 of 6 items passed, 2494 s
    SIGNOFF PARTIAL serpens_csi_eco1 (not signed off): 22 passed; not applicable: antenna, record; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults

The frozen check, from the 1.0 final DEF: ports, pins, pin order, outline,
clock tree and base layers unchanged, and layers V4, M5, V5, M6, V6, M7, V7,
M8, V8 and M9 with 0 changes; 0 cells added, removed, moved or resized, and
23 nets rerouted. ``equiv`` proved all 17,973 registers' next states, 102
outputs and 2,450 macro inputs of the 1.1 netlist equal to the patched RTL's
synthesis. Runs eco1-rec2 and eco1-rec3 recorded the bench and goal figures
(bench 16 of 16, 12 runs).

The own checks on the 1.1 layout, from the same commit:

* ``make eco-check-equiv``: the synthesis of the patched RTL equal to that RTL,
  and the 1.1 netlist equal to it register by register (5 s), scan held off.
  The same proof of the 1.0 netlist against the patched RTL fails, with
  ``u_apb.prdata[0]`` the register that differs, which shows that the proof
  sees the change.
* ``make eco-check-route``: 0 router violations, no negative slack in the
  four reports.
* ``make eco-check-clocks``: 22 bounds met, as for 1.0.
* ``make eco-check-views``: 7 passed; the LEF equals 1.0's, and the timing
  models differ as ``doc/integration.rst`` gives.
* ``make eco-check-scan-shift``: 16 chains, 2,412 cycles, 0 broken.

The patched bench (``eco/tb.patch``) models ``INT_STATUS``, ``INT_ENABLE``
and ``irq`` and checks every ``STATUS`` read against ``irq`` in its setup
cycle, in every run. Its new run ``status_irq`` failed on each of nine
altered copies of the register file (``IRQ`` stuck at 0 or 1, on bit 2,
swapped with ``BUSY``, a cycle early or late, ignoring ``INT_ENABLE``, and two
faults in ``irq`` itself). The mutant draw of the 1.1 configuration is 1.0's,
with the same result (29 of 30, 17 of 20) and the same four survivors; no
drawn mutant falls on the changed line, which is why the altered copies were
run by hand.

Not checked
-----------

* The own RTL checks (iteration latency, CFG copy, gate idle, reset X-check)
  and the floorplan, Vt-share and accumulator-loop checks run on 1.0 only:
  the change touches neither the core, the placement nor the synthesized
  netlist that they read.
* While an interrupt event's arrival window is open, the bench's model does
  not know the bit, and such ``STATUS`` reads are compared with ``irq`` in
  their setup cycle alone.
