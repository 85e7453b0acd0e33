Complete sign-off runs
======================

Two complete runs of ``signoff run signoff/serpens_csi.toml --record`` were
made on routed layouts, each with every check in one run. The first (whole2)
failed three checks, and its reports led to two RTL changes and one
configuration change. The second (whole3), on the layout rebuilt from that
RTL, gave ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - time
   * - whole2 (``-j 3``)
     - commit 21000a2, unpacked rounding arrays made packed
     - FAIL: equiv, rtl, crossings; 25 passed
     - 1 h 40 min, 15.8 GB largest process
   * - whole3 (``-j 4``, ``-D flow=build/flow3``)
     - commit bdfe617, Dr adder tree sized by the lane count
     - PASS: 28 passed, 6 not applicable
     - 1 h 23 min

What whole2 found
-----------------

``rtl`` passed its comparison. The fail was its pending row, which no longer
had anything under it::

    FAIL  rtl          7 of 8 items passed, 5374 s
            fail pending/*: nothing fails under the pending row serpens_csi:rtl: remove the row

The row dated from the first run, where 272 registers of the eigen engine
stayed unmatched or differing. The check's RTL reader had taken the unpacked
arrays ``guard_value``, ``guard_sticky``, ``guard_negative``, ``difference``,
``dr_pair`` and ``dr_quad`` for memories and named their words apart from the
netlist's registers. Commit 21000a2 declared them as packed arrays, and the
reader then found no memory in the engine. The row was removed.

``equiv`` (final netlist against the synthesized one) left 108 registers
undecided::

    ERROR equiv        5 of 6 items passed, 4401 s
            error registers: 108 of 18388 registers' next states are undecided: u_eigen.dr_pair[100], ...

They were the third and fourth pair sums and the second quad sum of the Dr
adder tree, which at four lanes only ever load zero. As unpacked arrays,
synthesis had dropped them; packed, it kept them as registers, which
``set_keep_registers`` asks for. Commit bdfe617 sizes the tree by the lane
count, with (LANES+1)/2 pairs and the same three-cycle latency, so the
registers no longer exist (17,705 registers, 108 fewer). The unit benches at
4, 6 and 8 lanes and the top-level bench pass on it.

``crossings`` failed because the new stitch ended the APB chain on
``u_apb.prdata[23]``, while the configuration named ``prdata[31]``. The entry
now names any APB register into ``scan_out``.

Lines from whole3
-----------------

::

    PASS  crossings    6 of 6 items passed, 260 s
    PASS  lvs          7 of 7 items passed, 654 s
    PASS  slack        36 of 36 items passed, 2254 s
    PASS  ir           2 of 2 items passed, 2628 s
    PASS  gatesim      20 of 20 items passed, 2780 s
    PASS  equiv        6 of 6 items passed, 4199 s
    PASS  drc          3 of 3 items passed, 4667 s
            note: the deck ran on 131 of the die's 651 windows; --seed draws others
            note: 69693 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  coverage     3 of 3 items passed, 4818 s
    PASS  rtl          7 of 7 items passed, 4898 s
            note: not a full proof: 755 of 54983 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 4976 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS serpens_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of whole3
   :header-rows: 1

   * - figure
     - whole2
     - whole3
   * - setup slack, func, SS
     - +18.9 ps
     - +22.8 ps
   * - hold slack, FF (func and shift)
     - +9.0 ps
     - +5.0 ps
   * - clock skew, port skew, clock slew
     -
     - 27.4 ps, 16.9 ps, 25.0 ps
   * - synthesized cells, registers
     - 104,575, 17,813
     - 104,226, 17,705
   * - placed cells
     - 118,406
     - 116,783
   * - utilization
     - 64.1%
     - 63.9%
   * - power on the workload
     - 115.3 mW
     - 114.7 mW (77.5 SRAM, 2.1 leakage at TT)
   * - static IR drop
     - 0.78%
     - 0.69% (4.8 mV)
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
   * - mutants, overall and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - report cycle margin
     - 3,901
     - 3,901

Still unchecked: DRC ran on a fifth of the windows, and the SRAMs' timing,
power and drop rest on their typical-only abstract views. The three surviving
mutants are the ones analysed in ``runs/bench-01-mutants.rst``.

Rebuilt from a clean checkout
-----------------------------

``make signoff SIGNOFF_CORES=4`` on a fresh clone of commit 802b10e rebuilt
synthesis and every layout stage to GDS, ran the whole sign-off and then the
nine own checks, in 91 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS serpens_csi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    9 passed, 0 failed
    sign-off:   SIGNOFF PASS serpens_csi: 28 passed; ...
    own checks: 9 passed, 0 failed

Its figures equal whole3's (setup +22.8 ps, hold +5.0 ps, 116,783 placed
cells, 114.7 mW, 0.69% drop), so the layout rebuilds exactly from committed
files. ``lock`` was not applicable there, because the clone stood where the
locked originals could not be found; it passes in the project's own place
(whole3).

