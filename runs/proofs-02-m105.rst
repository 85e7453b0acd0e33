Proof of mutant 105
===================

Mutant 105 loads lane 0's ``u_cov.capture_a_im`` under the inverted capture
condition. Release 1.0 left it undecided, because the k-induction of the cov
miter ran out of time at ``depth 4`` on Yices. The helper assertions of the
miter already state the argument for lane 0. The two copies agree outside
the imaginary values of lane 0, accumulator A keeps its total from the
capture to the readout start, and lane 0's capture agrees when row 0 is
read. We wrote the one-step induction query out of the model that sby makes
and checked it assertion by assertion. The helper assertions are inductive
in one step, and the time went into the equality of the two staging
buffers, which Yices did not settle within 10 minutes.

.. list-table:: One-step induction query, checked alone
   :header-rows: 1

   * - assertion
     - Yices 2.7.0
     - z3 4.13.3
   * - the staging buffers of both copies equal
     - no answer in 600 s
     - 43 s
   * - ``helper_read`` (the buffers and the read control)
     - no answer in 180 s
     -
   * - each of the other 16 assertions
     - 0.6 to 9.3 s
     -
   * - all 17 assertions together
     -
     - 430 s

The proof now runs at ``depth 2`` on z3, so the base case covers the reset
cycle and the one after it and the induction closes in one step. The bounded
search stays on Yices. The script finds the mutated line by its place inside
the ``if (delay_capture_a[3])`` block instead of line 314, and reports when
that pattern stops matching. The self-test sends the every-lane mutant
through the M105 proof instead of starting with the bounded search.

``scripts/prove_survivors.sh`` on commit 9ff1bfa with these changes printed,
in 13 min 5 s:

::

    M101 eigen_engine.sv:427 dm_ready reset value 1: PROVED equivalent (base case depth 4, induction over 1 steps, 242 s)
    M104 port_select.sv:115 quad_valid from picked_valid stuck at 1: PROVED equivalent (update: PROVED, base case depth 6, induction over 3 steps, 81 s; reset: PROVED, base case depth 6, induction over 3 steps, 70 s)
    M105 cov_engine.sv:312 lane 0 capture_a_im under inverted delay_capture_a[3]: PROVED equivalent (base case depth 2, induction over 1 steps, 391 s)
    SURVIVOR PROOFS PASS

``scripts/prove_survivors.sh --self-test`` passed in 115 s. The every-lane
mutant fails the proof in its base case and then gives the output
difference of the release 1.0 record:

::

    self-test cov_engine capture_a_im of every lane under inverted delay_capture_a[3]: COUNTEREXAMPLE (cov_miter.outputs_equal step 119, trace build/mutant_proofs/runs/self_test_capture_trace/engine_0/trace.vcd, proof failed first on cov_miter.helper_capture at step 1, 113 s)
    SELF-TEST PASS

.. list-table::
   :header-rows: 1

   * -
     - release 1.0
     - now
   * - M105 proof
     - Yices, ``depth 4``
     - z3, ``depth 2``
   * - M105 result
     - undecided, base case 3 cycles at the time-out of 1,800 s
     - proved, 391 s
   * - whole run
     - 36 min 21 s, ``SURVIVOR PROOFS FAIL``
     - 13 min 5 s, ``SURVIVOR PROOFS PASS``
   * - self-test
     - 109 s, bounded search only for the every-lane mutant
     - 115 s, the proof fails on the every-lane mutant

The helper assertions are not idle in the step. With any one of
``helper_half``, ``helper_delay_3``, ``helper_row_0`` and
``helper_readout_count`` left out, z3 finds a state in which the rest hold
and fail one cycle later (278 to 434 s a query). The other helper assertions
were not checked this way.

The register clock gates of commit dc4017d (the synthesis record "Clock
gates on register groups") put the capture registers on a gated clock and
drop the ``if (delay_capture_a[3])`` block, and they move the line of M101 in
``eigen_engine.sv`` from 427 to 461. On commit 41d59d8 with these changes the
script printed, in 79 s:

::

    M101 eigen_engine.sv:427 dm_ready reset value 1: UNDECIDED (mutation pattern no longer matches rtl/eigen_engine.sv)
    M104 port_select.sv:115 quad_valid from picked_valid stuck at 1: PROVED equivalent (update: PROVED, base case depth 6, induction over 3 steps, 40 s; reset: PROVED, base case depth 6, induction over 3 steps, 39 s)
    M105 cov_engine.sv:312 lane 0 capture_a_im under inverted delay_capture_a[3]: UNDECIDED (mutation pattern no longer matches rtl/cov_engine.sv)
    SURVIVOR PROOFS FAIL: not proved: M101 M105

The self-test fails there for the same reason, as it does with the script of
41d59d8 itself. The gated ``cov_engine`` also has a ``test_enable`` port and
``clock_gate`` instances, which the cov miter neither drives nor reads, so
the mutation and the miter have to follow the gates before M105 can be
proved on that RTL. Whether the eigen miter runs on the gated
``eigen_engine`` was not checked.

The proof holds under the assumptions of the miter, listed in the Model
section of "Formal checks of surviving mutants".
