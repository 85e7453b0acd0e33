Release 1.3
===========

Release 1.3 is commit b9c247b, the 1474.56 MHz grade: ``clk`` at 678.168 ps
in functional mode, with the function of release 1.1 (``ID`` 0x53430101) and
the outline, pins, pin order, macro placement, power grid and power budget
of release 1.2. ``make release SIGNOFF_CORES=7`` on a fresh clone of that
commit, with an empty build folder, is release run rel5 (results at the
end).

Changes
-------

* Constraints (commit d86df03): ``clk`` at 678.168 ps in both SDCs'
  functional parts and in ``design.json``; the half-period budgets of
  ``rst_n`` and the scan ports at 339.084 ps; the one-period bound on the
  crossings into ``clk`` at 678.168 ps. The port budgets in ns (296 and
  333 ps outside), the uncertainty, the derates, the 50 ps clock-path limit
  and shift mode are unchanged.
* RTL (commit 6b50b2c, DR-17): each lane accumulator adds the term into
  itself with its own adder, and ``sel_2`` stays in the gate enables alone.
  The study of 1.2 at the new period (``runs/speed-01.rst``) had the
  accumulator group's worst path on a cross path from ``acc_a`` into
  ``acc_b`` at -30.0 ps.
* Sign-off goal (commit 01c615b): the core clock's period figure at most
  0.678168 ns.
* Flow: no setting changed. The repairs after the tree and on the global
  routes, run at the new period, did the rest (``runs/flow-17-speed-grade.rst``).
* Views (commit f8d33b0): the timing models of flow-17, each corner written
  in a session of its own; the LEF is unchanged.

Classes and the fix of each
---------------------------

Worst setup slack at SS by class, ps: release 1.2's layout timed at
678.168 ps (``make endpoint-slack`` on flow-16, run speed-01) against
release 1.3 (the same target on flow-17 as rebuilt by sign-off run rec13,
run slack13). Classes whose worst endpoint kept over 100 ps in both are left
out: SRAM inputs, SRAM gate enables, the packer and the crossings.

.. list-table::
   :header-rows: 1

   * - class
     - 1.2 at 678.168 ps (failing endpoints)
     - fix
     - 1.3
   * - quantizer
     - -45.3 (532)
     - Vt and sizing by the flow's repairs
     - +15.7
   * - normalizer and divider
     - -42.4 (87)
     - Vt and sizing; no stage in the iteration loop (DR-19)
     - +29.2
   * - input port
     - -41.8 (124)
     - Vt and sizing
     - +21.5
   * - lane stage 1 (broadcast operand)
     - -40.3 (274)
     - Vt and sizing; no stage in the iteration loop (DR-19)
     - +23.3
   * - covariance engine
     - -39.6 (35)
     - Vt and sizing
     - +30.5
   * - lane stage 2 (product)
     - -36.1 (78)
     - Vt and sizing
     - +20.1
   * - energy and port select
     - -36.0 (33)
     - Vt and sizing
     - +31.5
   * - lane products and sums into engines
     - -30.6 (118)
     - Vt and sizing
     - +36.2
   * - accumulator cross A/B
     - -30.0 (26)
     - own adder for each accumulator (DR-17): the paths left the design
     - none
   * - core reset fanout
     - -24.0 (53)
     - Vt and sizing
     - +64.8
   * - accumulator self-loop
     - -22.0 (12)
     - Vt and sizing
     - +41.1
   * - eigen engine
     - -16.1 (2)
     - Vt and sizing
     - +54.2
   * - gate enable
     - -13.4 (1)
     - Vt and sizing
     - +83.7
   * - ``rpt_ready`` into the packer (DR-18)
     - -15.0
     - Vt and sizing
     - +27.0

The clock tree was held back (insertion 387.0 ps at SS against 389.7 in
1.2) and placement settings are 1.2's: with the repairs closing every class,
neither was needed.

Figures against release 1.2
---------------------------

Release 1.2 from sign-off run rec12 on flow-16, release 1.3 from sign-off
run rec13 on flow-17, both ``make signoff SIGNOFF_ARGS=--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (739.82 ps)
     - release 1.3 (678.168 ps)
   * - setup, func, SS / TT / FF
     - +16.5 / +136.4 / +186.0 ps
     - +15.9 / +109.8 / +154.3 ps
   * - setup, shift, SS / TT / FF
     - +4,196.3 ps at SS
     - +4,293.4 / +4,476.7 / +4,580.3 ps
   * - hold, func and shift, FF / TT / SS
     - +11.1 / +18.8 / +33.1 ps
     - +11.0 / +18.9 / +33.8 ps
   * - accumulator group, SS
     - +35.0 ps (cross A/B)
     - +41.4 ps (self-loops only)
   * - power on the workload, TT
     - 76.71 mW in 36.7 us
     - 80.45 mW in 33.7 us
   * - of it SRAM / sequential / clock / combinational / leakage
     - 49.22 / 11.22 / 5.32 / 10.95 / 2.04
     - 49.34 / 12.15 / 5.97 / 12.99 / 2.19
   * - cell area (sign-off)
     - 16,026.8 um2
     - 16,414.4 um2
   * - synthesized / placed cells
     - 91,346 / 101,323
     - 92,757 / 104,497
   * - SLVT share
     - 12.3%
     - 22.1% (24,924 of 112,856)
   * - hold cells: scan / SRAM / functional / mixed
     - 1,471: 403 / 70 / 996 / 2
     - 1,429: 430 / 259 / 736 / 4
   * - worst clock-path slew, SS / TT / FF
     - 41.8 / 34.6 / 32.3 ps
     - 41.2 / 33.1 / 29.6 ps
   * - ``clk`` mean insertion SS / FF, skew
     - 389.7 / 249.6 ps, 31.4 ps
     - 387.0 / 246.8 ps, 31.1 ps
   * - utilization after the swap / placed / by sign-off
     - 60.27% / 61.44% / 61.9%
     - 60.64% / 62.02% / 62.6%
   * - static IR drop
     - 0.96%
     - 1.00%

Of the 3.74 mW that power rose, 2.56 mW comes from the faster clock on the
same cycles (1.2's layout at 678.168 ps read 79.27 mW, run speed01-power)
and 1.18 mW from the layout: combinational +1.07 mW (faster and larger
cells on the repaired paths, and the second adder of each accumulator),
clock +0.18 and sequential -0.08 mW. Leakage, which the groups include,
rose by 0.15 mW with the SLVT cells.

Release run rel5
----------------

``make release SIGNOFF_CORES=7`` on a fresh clone of b9c247b, with an empty
build folder, beside a CI dry run of c9d090b for its first 47 minutes. It
passed in 121 min 32 s:

::

    sign-off serpens_csi: SIGNOFF PASS serpens_csi: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 13 passed, 0 failed

.. list-table:: Time of each part of release run rel5
   :header-rows: 1

   * - part
     - time
   * - synthesis to GDS and views
     - 27 min 2 s
   * - sign-off command, ``-j 7``, under the release bars
     - 82 min 22 s
   * - own checks
     - 11 min 42 s

Under ``--release`` every check passed or had nothing to judge, nothing was
pending, ``goals`` passed 7 of 7 (period 0.678168 ns, power against 83.5 mW,
cell area against 17,780.9 um2, hold at FF in both modes, the die and the
report cycles) and ``record`` found all 18 recorded figures within 2% of
``runs/signoff.csv``. The clone rebuilt the layout exactly: its synthesized
netlist (sha256 0bd61d29), final DEF (f877e7c9) and final netlist
(8e2ac2fc) are byte-equal to those of sign-off run rec13, from which the
figures were recorded. The views equal the committed ones (``rebuilt``,
4 of 4).

The own checks were iteration latency (21 cycles), CFG copy, floorplan,
routing, gate-idle, four-state reset, clocks, views, scan shift,
equivalence, SLVT share, hold buffers and accumulator loops (self-loops
alone, group +89.0 ps on the netlist with ideal clocks, the 1.2-form input
failing).

The sign-off command took 82 min here and 86 min in run rec13, against
32 min 42 s for release 1.2's run rel4 on the same machine; its checks ran in the
same order with the same results, and the longer time was not looked into.
