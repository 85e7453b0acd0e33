Sign-off of the closing layout
==============================

Three complete sign-off runs followed the closure runs (``runs/flow-11-closure.rst``).

Sign-off run whole4: tie nets named as their cells
--------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 239a58f
rebuilt the layout of run flow-14 byte for byte, and 10 own checks passed on
it. The sign-off run failed, and was stopped once the cause was clear:

::

    ERROR rtl          0 of 1 items passed, 34 s
    ERROR structure    0 of 1 items passed, 34 s
    ERROR crossings    0 of 1 items passed, 34 s
    ERROR equiv        0 of 1 items passed, 37 s
    ERROR power        0 of 1 items passed, 630 s
            error run: yosys exited with 1: .../layout/final.v:576106: ERROR: Cannot add cell
            `\spare_0_0_tie_0' because a signal with the same name was already created
    ERROR gatesim      11 of 12 items passed, 1005 s
    FAIL  parasitics   0 of 3 items passed, 1060 s
            fail SS: 360 of 130841 loaded nets have no or partial parasitics (unrouted or open?):
            spare_0_0_tie_0, spare_0_0_tie_1, ...
    PASS  slack        36 of 36 items passed, 1062 s

The spare-cell script had named each tie net after its tie cell. Yosys refuses
a netlist with a wire and a cell of one name, and OpenSTA, reading the SPEF,
took the coupling nodes of those 360 nets for pins of the cells (1,001
warnings STA-1652 in the flow's own final reports too). The tie nets are now
``spare_X_Y_low_N`` (commit cf9a63a). The rebuilt layout, run flow-15, has
the same final timing as flow-14 (setup +36.8 ps at SS, hold +13.6 ps at FF
in both modes) and no SPEF warning.

Sign-off run whole5: an allowance that matched nothing
------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the project's checkout on the layout
of flow-15 (commit cf9a63a) passed lock, rebuilt, size, design, bench,
coverage, placement, crossings and grid, and then failed structure:

::

    FAIL  structure    6 of 7 items passed, 86 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The spare cells' outputs drive no net, so the check finds no constant output
among them, and the ``[[allow]]`` entry for them had to go (commit b469c69).
The run was stopped and started again.

Sign-off run whole6
-------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` in the project's
checkout (where the lock applies) on the layout of flow-15, commit b469c69,
which builds the same layout as cf9a63a: ``SIGNOFF PASS``, 29 checks passed,
not applicable frozen, antenna, levels, faults and record (16 figures written
to ``runs/signoff.csv``). The own checks then passed, 11 of 11. The whole
``make signoff`` took 51 min 23 s.

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  gatesim      22 of 22 items passed, 1230 s
    PASS  parasitics   3 of 3 items passed, 1421 s
    PASS  slack        36 of 36 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  mutants      2 of 2 items passed, 2176 s
    PASS  routing      6 of 6 items passed, 2685 s
    PASS  rtl          7 of 7 items passed, 2816 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS serpens_csi: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Slack of whole6 against the flow's final report (flow-15), ps
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - flow, SS / FF
   * - func setup
     - +36.8
     - +159.7
     - +213.7
     - +36.8 / +214.2
   * - func hold
     - +38.7
     - +24.1
     - +13.6
     - +38.9 / +13.6
   * - shift setup
     - +4,255.1
     - +4,451.1
     - +4,554.7
     - +4,261.7 / +4,555.2
   * - shift hold
     - +36.4
     - +21.8
     - +13.6
     - +38.9 / +13.6

Other figures: 104,070 synthesized and 124,940 placed cells, utilization
64.9% by sign-off's count, die 61,160 um2 (goal at most 61,160), static IR drop
0.79% (5.6 mV), power 114.6 mW on the workload with 77.5 mW in the SRAMs and
2.1 mW leakage at TT (estimates, typical-only SRAM views), clock skew 22.6 ps,
port skew 11.1 ps, register clock-pin slew 28.8 ps, report 16,099 cycles,
coverage 99.4% of lines and 98.6% of branches, mutants 29 of 30 and 17 of 20.

DRC on further windows
----------------------

Each run checks 131 of the die's 651 windows, drawn by a seed. Further draws,
each with ``signoff run --only drc --seed N`` and its own ``--out``:

.. list-table::
   :header-rows: 1

   * - seed
     - layout
     - windows
     - violations
     - markers of rules that stock blocks break too (not judged)
   * - 11
     - flow-14
     - 131 of 651
     - 0
     - 66,628
   * - 12
     - flow-14
     - 131 of 651
     - 0
     - 63,309
   * - 13
     - flow-15
     - 131 of 651
     - 0
     - 64,961
   * - 14
     - flow-15
     - 131 of 651
     - 0
     - 63,903
   * - 15
     - flow-15
     - 131 of 651
     - 0
     - 66,686
   * - 16
     - flow-15
     - 131 of 651
     - 0
     - 66,629
   * - default (whole6)
     - flow-15
     - 131 of 651
     - 0
     - 65,423

Seeds 11 and 12 ran on flow-14, whose routing may differ from flow-15's in
the order of nets, since only net names changed. Seeds 15 and 16 ran on
flow-15 after this record was first written, at ``-j 2`` each, in 48 and 50
minutes. No seed found a violation. The draws may overlap, so the seven runs
together do not cover every window.

Landing checks
--------------

CI run 239a58f: ``.ci/run`` on a clean clone with an empty HOME, beside the
sign-off run whole4 at ``-j 5``: 17 passed, 0 failed, 17 min 27 s. Coverage
took 29 s once the normalizer's window was rewritten (45 minutes before).

.. list-table:: Time of each check, s (lanes run side by side)
   :header-rows: 1

   * - check
     - time
   * - model
     - 7
   * - function-bench (lock, design, bench)
     - 25
   * - function-mutants
     - 418
   * - function-coverage
     - 29
   * - flow (synthesis to detailed placement)
     - 50
   * - iteration-latency
     - 0
   * - cfg-copy
     - 3
   * - reset-xcheck
     - 10
   * - early
     - 228
   * - floorplan
     - 7
   * - route (clock tree to GDS, route check)
     - 479
   * - clocks
     - 22
   * - views
     - 39
   * - scan-shift
     - 9
   * - equiv
     - 50
   * - vt-share
     - 1
   * - accumulator-loops
     - 162
