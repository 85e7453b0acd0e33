Release 1.0
===========

Release 1.0 is commit 6d8a3b4. ``make release SIGNOFF_CORES=7`` on a fresh
clone of that commit, with an empty build folder, built every stage from the
RTL to GDS and the views, ran the sign-off command under the release bars,
and then the own checks. This is release run rel2. It passed in 62 min 15 s:

::

    sign-off:   SIGNOFF PASS serpens_csi: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 12 passed, 0 failed

.. list-table:: Time of each part of release run rel2
   :header-rows: 1

   * - part
     - time
   * - synthesis to the final database
     - 2 min 51 s
   * - final reports, GDS merge and views
     - 8 min 29 s
   * - sign-off command, ``-j 7``
     - 45 min 33 s
   * - own checks
     - 5 min 22 s

The clone rebuilt the closing layout of run flow-15 exactly. The synthesized
netlist, the final DEF and the final netlist are byte-equal to flow-15's, the
SPEF differs only in its date line, and the GDS only in the dates of its
library and structure records (202 records, compared record by record). The
views built from it equal the committed ones (``rebuilt``, 4 of 4).

Under ``--release`` every check passed or had nothing to judge, nothing was
pending, and ``record`` found all 18 recorded figures within 2% of
``runs/signoff.csv``. Of the run's 95 figures, all but the simulation time of
the RTL (2.5 s in sign-off run whole6, 3.4 s here) equal those of sign-off run
whole6 on the same layout. The figures in the README are therefore those of
both runs.

.. list-table:: Main figures of release run rel2
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +36.8 / +159.7 / +213.7 ps
   * - hold slack, func, FF / TT / SS
     - +13.6 / +24.1 / +38.7 ps
   * - setup and hold slack, shift, SS and FF
     - +4,255.1 ps, +13.6 ps
   * - clock skew, port skew, clock slew at the registers (TT)
     - 22.6 ps, 11.1 ps, 28.8 ps
   * - synthesized and placed cells
     - 104,070 and 124,940
   * - die, utilization
     - 61,160 um2, 64.9%
   * - static IR drop
     - 0.79% (5.55 mV), an estimate
   * - power on the workload at TT
     - 114.6 mW (77.5 mW SRAM, 2.1 mW leakage), an estimate
   * - DRC, router violations
     - 0 violations on 131 of 651 windows, 0
   * - report cycles at 4 lanes
     - 16,099
   * - coverage, lines and branches
     - 99.4%, 98.6%
   * - mutants, overall and control
     - 29 of 30, 17 of 20

The own checks, with their times: iteration latency 0 s, CFG copy 5 s, gate
idle 4 s, four-state reset 15 s, floorplan 9 s, routing 2 s, clocks 28 s,
views 4 s, scan shift 5 s, equivalence 59 s, SLVT share 1 s, accumulator loops
200 s.

Release run rel1
----------------

An earlier ``make release`` on a fresh clone of commit 6c44fce, which differs
from 6d8a3b4 only in the gate-idle check and in documents, failed:

::

    ERROR rtl          0 of 1 items passed, 1168 s
            error run: yosys-abc exited with -15: no output; see build/signoff-runs/whole/rtl/abc.log
    SIGNOFF FAIL serpens_csi (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

The SAT step of the RTL comparison was stopped by a SIGTERM from outside the
run: a formal job on the same machine stopped its own solver processes by
name, and took the sign-off run's with them. Every other check passed, the
record's 18 figures among them, and the own checks passed 11 of 11. The same
check passed in rel2 (7 of 7, 2,533 s) with nothing else stopping processes on
the machine.

Mutants that survive the bench
------------------------------

The mutation draw leaves one mutant of 30 and three of 20 in control alive in
both release runs. They sit where the earlier draw's did
(``runs/bench-01-mutants.rst``). ``make prove-survivors`` checks each with a
miter of the original module and a copy that carries the mutation, both
started from one reset, every output compared in every cycle, and proved by
k-induction with helper assertions that are proved along with it.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - 29, ``u_ctrl.linger`` bit 3 stuck at 0
     - changes no output, only how long the clock gates stay open. The own
       check ``check-gate-idle`` fails on it: every gate must close within 10
       cycles of the last phase that it serves (it closes after 8), and a gate
       held open is caught. ``make check-gate-idle-self-test`` runs it on this
       mutant.
   * - 101, reset value of ``u_eigen.dm_ready`` is 1
     - proved equivalent at the outputs of ``eigen_engine`` (base case 4
       cycles, induction over 1 step, 270 s)
   * - 104, ``u_select.quad_valid`` with ``picked_valid`` stuck at 1
     - proved equivalent at the outputs of ``port_select``, for both
       readings of the mutation's place (base case 6 cycles, induction over 3
       steps, about 50 s each)
   * - 105, lane 0's ``u_cov.capture_a_im`` loaded under the inverted
       capture condition
     - not proved. The miter of ``cov_engine`` with its four lanes reached a
       base case of 3 cycles in ``make prove-survivors`` before the proof's
       time-out of 1,800 s (4 cycles in a separate run), and its induction step
       did not end. The cov unit bench passes with this mutant at 4 to 8 lanes. The
       same change applied to every lane is caught: by the unit bench, and by
       the miter with a counterexample at cycle 119, since rows 1 to 3 are read
       out after accumulator A has begun the next pass. Lane 0 is read out
       first, while A still holds its total. The earlier reading that it
       would show at 8 lanes does not hold: the unit bench passes with it at
       8 lanes too.

``PROOF_TIMEOUT=1800 make prove-survivors`` printed, in 36 min 21 s:

::

    M101 eigen_engine.sv:427 dm_ready reset value 1: PROVED equivalent (base case depth 4, induction over 1 steps, 268 s)
    M104 port_select.sv:115 quad_valid from picked_valid stuck at 1: PROVED equivalent (update: PROVED, ...; reset: PROVED, ...)
    M105 cov_engine.sv:312 lane 0 capture_a_im under inverted delay_capture_a[3]: UNDECIDED (bounded to 3 cycles, proof time-out after 1800 s)
    SURVIVOR PROOFS FAIL: not proved: M105

The self-test (``make prove-survivors-self-test``, 109 s) needs a
counterexample for two caught mutants, ``picked_last`` stuck at 1 in
``port_select`` (found at cycle 7) and the capture change in every lane (found
at cycle 119), and passes. The miters assume that estimate reads answer three
cycles after the request and that the other units drive zero on the lanes
outside their phase; ``tests/formal/README.rst`` gives every assumption.

Landing checks
--------------

CI run 0bbf5f9: ``.ci/run`` on a clean clone of commit 0bbf5f9 (release 1.0
with the survivor proofs) with an empty HOME, beside the survivor proofs on 2
cores: 18 passed, 0 failed, in 22 min 27 s. The longest checks were routing
(563 s), mutants (521 s), early sign-off (324 s) and the accumulator loops
(227 s); ``gate-idle`` took 4 s.
