Release 1.1
===========

Release 1.1 is commit 9b3c2c2. ``make release SIGNOFF_CORES=7`` on a fresh
clone of that commit, with an empty build folder, built release 1.0 from the
RTL to GDS and its views, made the 1.1 change on the routed 1.0 database and
built its GDS and views, ran the sign-off command under the release bars on
each design in turn, and then the own checks of both layouts. This is release
run rel3. It passed in 115 min 44 s:

::

    sign-off serpens_csi: SIGNOFF PASS serpens_csi: 30 passed; not applicable: frozen, antenna, levels, faults
    sign-off serpens_csi_eco1: SIGNOFF PASS serpens_csi_eco1: 31 passed; not applicable: antenna, levels, faults
    own checks: 17 passed, 0 failed

.. list-table:: Time of each part of release run rel3
   :header-rows: 1

   * - part
     - time
   * - 1.0 from synthesis to GDS and views, then the 1.1 synthesis, change,
       reports, GDS and views (beside CI run 190de96 for the first 18 min)
     - 19 min 46 s
   * - sign-off command on release 1.0, ``-j 7``
     - 45 min 54 s
   * - sign-off command on release 1.1, ``-j 7``
     - 43 min 47 s
   * - own checks of both layouts
     - 6 min 16 s

Under ``--release`` every check of both runs passed or had nothing to judge,
nothing was pending, and ``record`` found all 18 recorded figures of each
design within 2% of ``runs/signoff.csv``. The 1.1 run adds the frozen check
against the 1.0 final DEF:

::

    PASS  frozen       16 of 16 items passed, 501 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

The clone rebuilt both layouts exactly. The synthesized and final netlists
and the final DEF of 1.0, the synthesis of the patched RTL, the routed DEF of
the change and the final DEF and netlist of 1.1 are byte-equal to the ones of
the working folder from which ECO run eco1 and sign-off runs eco1-rec1 to
rec3 were made, and the 1.1 SPEF differs only in its date line. The views of
each release equal the committed ones (``rebuilt``, 4 of 4 each).

.. list-table:: Main figures of release run rel3
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func, SS / TT / FF
     - +36.8 / +159.7 / +213.7 ps
     - the same
   * - hold slack, func and shift, FF
     - +13.6 ps
     - +13.6 ps
   * - clock skew, port skew, clock slew (TT)
     - 22.6 ps, 11.1 ps, 28.8 ps
     - the same
   * - static IR drop, power on the workload (TT, estimates)
     - 0.79% (5.55 mV), 114.6 mW
     - the same
   * - wire length
     - 975,104 um
     - 975,559 um
   * - synthesized cells (the netlist that equivalence reads)
     - 104,070
     - 103,646 (the patched RTL)
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass
   * - bench, coverage, mutants
     - 11 runs; 99.4% / 98.6%; 29 of 30, 17 of 20
     - 12 runs; 99.4% / 98.6%; 29 of 30, 17 of 20
   * - metal-only change
     -
     - 0 cells added, removed, moved or resized; 23 nets rerouted; V4 and
       M5 to M9 unchanged

The own checks ran on both layouts: the twelve of release 1.0 and the route,
clock, views, scan-shift and equivalence checks of 1.1 (``eco-*``), all
passing.

Landing checks
--------------

CI run 190de96: ``.ci/run`` on a clean clone of commit 190de96 with an empty
HOME, beside the first 18 minutes of release run rel3: 24 passed, 0 failed,
in 30 min 14 s. The 1.1 part took 573 s in the layout lane (the change with
its final reports, GDS and route check 412 s, clocks 27 s, views 5 s, scan
shift 6 s, equivalence 57 s) and 36 s for its bench. The commits after
190de96 add the 1.1 views under ``views/eco1/``, run records, documents and a
picture, none of which CI reads.

CI run 187b7e7, on the commit that records this run, alone on the machine:
24 passed, 0 failed, in 28 min 0 s.
