Layout flow-21: the event channel
=================================

Run flow-21 is ``make final`` on commit 5c75388 from an empty build folder,
8 min 38 s on 8 threads. It is a full layout of new RTL: the three core
events (``DONE``, ``DEGENERATE``, ``CORE_RESET``) no longer cross as three
toggles but on one request and acknowledge channel, with the event bits held
beside the request. Constraints, floorplan, tree settings and stages are
those of flow-20.

Why the RTL changed
-------------------

Three faults came out of event tests at the top level, all in the crossing:

* ``DEGENERATE`` was set two ``apb_clk`` cycles ahead of ``DONE``. The two
  toggles flipped together, but ``apb_regs`` delayed ``DONE`` alone by a
  cycle (``done_late``) so that ``DEGENERATE``, an independent synchronizer
  bit, could never trail it. A read between saw ``INT_STATUS`` = 0x4.
  The same extra stage let ``CORE_RESET`` of a reset that fell 1 to 5 cycles
  after ``rpt_last`` land a cycle before that report's ``DONE``.
* A report whose ``rpt_last`` was taken at the edge where the core reset
  asserts set no ``DONE`` and no ``REPORTS`` count, because ``csi_ctrl``
  saw the report's end in its reset branch.
* Two core resets that ended within one ``apb_clk`` period flipped the reset
  toggle twice between two samples, and ``CORE_RESET`` was never set.

The channel mends all three: the core collects events in pending bits, sends
them with a request toggle when the last request has been acknowledged, and
keeps the channel out of the core reset. The event bench
(``tests/unit/events``, ``tools/unit_events.sh``) fails on the old RTL and
passes on the new:

.. code-block:: text

   event_order seed 1: FAILED (exit 1, 10 failed checks) in 0 s: dr7_one_port: INT_STATUS 00000004, DEGENERATE without DONE
   reset_report_edge seed 1: FAILED (exit 1, 10 failed checks) in 1 s: small_p8_d1_s1 taken at E2: INT_STATUS 00000002, expected 00000003
   reset_close seed 1: FAILED (exit 1, 10 failed checks) in 0 s: CORE_RESET never set after two core resets 1 clk edges apart

The layout
----------

Synthesis gave 93,463 cells (flow-17: 92,757), so placement and the tree
start afresh. The stage figures at SS on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup ``clk``
     - setup accumulator
     - mean ``clk`` arrival
   * - repairs after the tree (placement parasitics)
     - -0.0 ps
     - +25.8 ps
     - 403.8 ps
   * - global route, overflow 0
     - +7.3 ps
     - +19.0 ps
     - 417.7 ps
   * - detailed route, 0 violations
     - +10.1 ps
     - +34.5 ps
     - 382.1 ps
   * - final
     - +13.2 ps
     - +32.8 ps
     - 385.1 ps

The leakage recovery stage kept the worst setup where routing left it:

.. code-block:: text

   vt recovery: 9069 cells to LVT, 7590 swaps undone; SLVT 21.1% -> 12.4%; leakage at SS 4.093 -> 3.700 mW
   vt recovery: func worst setup 10.1 ps, worst hold 11.0 ps
   vt recovery: max slew violations 0 -> 0, max capacitance violations 0 -> 0

Flow-21 against flow-20 (own checks on the final layout, and the sign-off
command's power and slack):

.. list-table::
   :header-rows: 1

   * - figure
     - flow-20
     - flow-21
   * - mean ``clk`` arrival SS / TT / FF
     - 386.6 / 296.2 / 246.5 ps
     - 385.1 / 295.4 / 245.9 ps
   * - ``clk`` skew at SS, worst clock-path slew at SS
     - 28.6 ps, 41.9 ps
     - 28.5 ps, 49.3 ps
   * - mean ``apb_clk`` arrival at SS
     - 57.8 ps
     - 58.0 ps
   * - setup at SS, hold at FF (sign-off)
     - +18.5 ps, +10.9 ps
     - +13.2 ps, +11.1 ps
   * - power on the workload at TT; clock group
     - 80.155 mW; 5.938 mW
     - 80.233 mW; 5.863 mW
   * - SLVT share of the final layout; hold cells
     - 12.0%; 1,350
     - 11.5%; 1,479
   * - cell area (sign-off)
     - 16,390 um2
     - 16,424 um2

The new placement costs 5.3 ps of setup margin and 79 hold cells, within
what a fresh placement moves. The worst clock-path slew, 49.3 ps at the
input of leaf buffer ``clkbuf_leaf_14__020146_``, is 0.7 ps under the
constraint's 50 ps. Both are weak points of this layout, not failures.

Trial sign-off
--------------

``make signoff SIGNOFF_CORES=7`` on the layout (run trial15, 48 min 5 s)
failed three checks, each for a known cause, with every other check passing
and 14 own checks passing:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 1 s
   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 1 of 79 locked files are missing or changed: tb/serpens_csi_tb.sv
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 248, recorded as 176 (within 0.02)

The Liberty views had not been renewed yet. The top-level bench was being
edited at the time; it is locked, so the event tests moved to the event
bench. The excepted endpoints grew by the paths from the held event bits to
``INT_STATUS`` and ``REPORTS``, which the crossing bound covers.

Sign-off
--------

With the views renewed (commit fafe5f8), ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` at commit 56f4d54 (run rec15, 43 min
4 s) rebuilt nothing and passed:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 215 s
   PASS  slack        36 of 36 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 2215 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS serpens_csi: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: 14 passed, 0 failed

Setup at SS/TT/FF +13.2/+111.9/+157.1 ps, hold at FF +11.1 ps in both
modes, power 80.233 mW with a clock group of 5.863 mW and leakage 2.091 mW,
cell area 16,424 um2, IR drop 1.13% on VDD. The mutant draw has the same
survivors as before; the linger mutant is number 34 now, since its line in
``csi_ctrl`` moved. The clock and clock-power checks are open on their two
listed rows, with flow-21's figures.
