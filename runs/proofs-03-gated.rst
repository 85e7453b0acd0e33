Survivor proofs on the clock-gated RTL
======================================

The register clock gates of commit dc4017d and the SRAM macro gates of
commit 05e958c stopped the survivor proofs. ``cov_engine`` gained
``clock_gate`` instances and a ``test_enable`` port that the cov miter did not
connect, the M101 and M105 patterns no longer matched, and the script
reported both as undecided. The sign-off mutant draw on the gated RTL left
four new survivors to settle: 95, 101 (M101), 106 (M104) and 109.

Cause and fix
-------------

The solver works with one clock, and a register behind a gate is clocked by
the gate's output. The miters are now elaborated with the clock-gate cell as
a black box, and every register behind a gate is moved onto the gate's input
clock with ``ENA | SE`` as its enable, which is exact for the latch of the
cell. ``test_enable`` is tied to 0. Each mutation finds its line by pattern.
The helper assertions of the cov miter needed one change: the gate of
``column_word`` is open in reset, so a row loaded in a reset cycle can take an
invalid ``fine_im`` that differs between the copies. The miter now tracks
such rows, and the one-step induction closes again.

Mutant 95 is proved on a speculative reduction of its miter. With both
quantizers in full, z3 had not closed the induction step after 40 minutes
(the base case passed). Checked one at a time with the others assumed,
``helper_feed``, ``helper_pipe`` and ``helper_lanes``, which hold the squares
and the lane products, took 204 s, 225 s and more than 300 s. Reading the
original's registers in the mutant copy wherever the two are declared equal
(2,498 register bits, 952 kept apart) halves the multipliers from 56 to 28,
and the proof takes 12 s.

Mutant 109 only matters while ``ce`` is high with the ingress unit gate shut.
The pin miter finds exactly that when the gate is left free, and proves the
mutant equal under the invariant that every ``bank_ce`` is low while the gate
is shut. ``gate_shut`` proves that invariant at the top by one-step induction.
ABC's PDR on the same model, without helper assertions, ran into the
40-minute limit. On the covariance unit alone, with ``cov_start`` allowed
whenever no read and no issue was active, PDR found in 344 cycles that a
``cov_start`` while the last pass still drains ends the new phase with the
old phase's ``cov_done``. ``csi_ctrl`` never starts a covariance phase that
way, and the top check includes it.

Results
-------

``scripts/prove_survivors.sh`` on commit 0b5f101 with these changes printed,
in 15 min 20 s:

::

    95 quantizer.sv:183 rst stuck at 0 in the clear of wideband_power: PROVED equivalent (base case depth 3, induction over 1 steps, 12 s; vector_idle: PROVED, 1 s)
    95 with vectors before eigen_start: counterexample (quant_miter.outputs_equal step 14, trace build/mutant_proofs/runs/m95_free_trace/engine_0/trace.vcd)
    101 eigen_engine.sv:461 dm_ready reset value 1: PROVED equivalent (base case depth 4, induction over 1 steps, 172 s)
    106 port_select.sv quad_valid from picked_valid stuck at 1: PROVED equivalent (update: PROVED, base case depth 6, induction over 3 steps, 39 s; reset: PROVED, base case depth 6, induction over 3 steps, 42 s)
    109 sram_256x128.sv:23 clock_enable stuck at 1 in the macro gate of bank 7: PROVED equivalent (base case depth 2, induction over 1 steps, 1 s; gate_shut: PROVED, 8 s)
    109 with the unit gate free: counterexample (ingress_miter.outputs_equal step 3, trace build/mutant_proofs/runs/m109_free_trace/engine_0/trace.vcd)
    M105 cov_engine.sv:361 lane 0 capture_a_im ungated, loaded while delay_capture_a[3] is low: PROVED equivalent (base case depth 3, induction over 1 steps, 318 s)
    SURVIVOR PROOFS PASS

The bounded search of 95 without its assumption takes about 5.5 minutes of
that, on z3 with both quantizers in full.

``scripts/prove_survivors.sh --self-test`` passed in 5 min 33 s (trace paths
left out below):

::

    self-test port_select picked_last stuck at 1: COUNTEREXAMPLE (select_miter.outputs_equal step 7, ..., proof failed first on select_miter.helper_pipe at step 2, 4 s)
    self-test cov_engine capture_a_im of every lane under inverted delay_capture_a[3]: COUNTEREXAMPLE (cov_miter.outputs_equal step 119, ..., proof failed first on cov_miter.helper_capture at step 1, 163 s)
    self-test cov_engine u_gate_capture_a always enabled: COUNTEREXAMPLE (cov_miter.outputs_equal step 112, ..., proof failed first on cov_miter.helper_capture at step 2, 151 s)
    self-test quantizer update_value shared: status FAIL, quant_miter.speculated_equal step 2
    self-test csi_ctrl ingress window closed in the covariance phase: status FAIL, gate_shut_top.gate_shut_idle step 25
    SELF-TEST PASS

.. list-table::
   :header-rows: 1

   * -
     - script of 242bd93 on the gated RTL
     - now
   * - 95
     - not in the script
     - proved, 12 s, and ``vector_idle`` 1 s
   * - 101 (M101)
     - undecided, pattern no longer matches
     - proved, 172 s
   * - 106 (M104)
     - proved, 40 s and 39 s
     - proved, 39 s and 42 s
   * - 109
     - not in the script
     - proved, 1 s, and ``gate_shut`` 8 s
   * - M105
     - undecided, pattern no longer matches
     - proved, 318 s
   * - whole run
     - 79 s, ``SURVIVOR PROOFS FAIL``
     - 15 min 20 s, ``SURVIVOR PROOFS PASS``
   * - self-test
     - fails, patterns no longer match
     - 5 min 33 s, passes

``vector_idle`` is not in the self-test. It was seen to fail once by hand,
on an ``eigen_engine`` with ``vec_valid`` held at 1 outside reset, where its
base case fails on ``vector_idle`` and ``helper_idle``.

What the proofs cover
---------------------

M105 now stands for lane 0's ``capture_a_im`` moved off the capture gate onto
the unit clock and loaded whenever ``delay_capture_a[3]`` is low. The
mutation run of release 1.0 changed that register's load condition, which on
the gated RTL can only be expressed this way, because an inverted condition
inside the gated block would load only in reset cycles. The proof says that
this register could run ungated and take A in every other cycle without
changing an output.

95 holds because no vector reaches the quantizer between a reset and
``eigen_start``. The bounded search without that assumption finds a vector
one cycle after the reset and a different strongest coefficient in cycle 14.

109 holds because no estimate bank is enabled while the ingress gate is
shut. Without that, a read of bank 7 in the cycle before the gate shuts gives
the macro an extra clock edge in cycle 3. The pin miter compares the macro of
bank 7 only, with the other banks and the read data out of the model, since
nothing in ``est_ingress`` reads the macro clock.

Not checked
-----------

Every proof ties ``test_enable`` to 0. ``gate_shut`` and the cov miter use the
4-lane package default, and ``gate_shut`` stops at elaboration when
``SERPENS_LANES`` is 8, because its covariance schedule is written for fewer
lanes. ``gate_shut`` cuts the APB side and the done pulses of selection,
eigen and report to free inputs, so it does not depend on those units, but it
takes the ingress, energy and covariance units and ``csi_ctrl`` as they are
at 0b5f101. The assumptions of the earlier miters are listed in the Model
section of "Formal checks of surviving mutants".
