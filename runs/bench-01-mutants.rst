Bench, mutants and coverage at four lanes
=========================================

The top-level testbench has ten runs (``workload``, ``cases_config``,
``cases_corner``, ``backpressure``, ``config``, ``carrier_switch``,
``reset_core``, ``reset_apb``, ``reset_min``, ``reset_offsets``). Under
``signoff run --only lock,design,bench`` all ten print BENCH PASS, in about
8 s of simulation together against the 40 s allowed. The workload prints
``FIGURE lanes 4`` and ``FIGURE report_cycles 16099`` (limit 20,000 at four
lanes; at eight lanes the same bench gave 10,673 against 12,000).

The first mutant run caught 26 of 30 in the overall draw (bar 26) and 16 of
20 in control (bar 14). Each survivor was read against the RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - normalizer sticky bit, row 0 I
     - caught by the new case ``tie_round``, whose last layer-1 iteration meets
       a negative rounding tie (-161,752 shifted by 4)
   * - covariance rounding bias bit 5, imaginary part
     - caught by ``tie_round`` (its covariance has ten negative imaginary
       entries at e = 0)
   * - quantizer queue slot valid bit 6
     - caught by the ``backpressure`` run, which now holds chosen report words
       for 400 cycles so that the queue fills behind the packer
   * - normalizer window at a leading one of 4 (two mutants)
     - not caught: it needs a matrix-vector product whose largest component
       is 16 to 31 while the vector has a component of at least 2^13. 3,000
       random and rank-one cases and 40 directed searches never went below a
       leading one of 12. This is a search result, not a proof, and stays a
       known weakness
   * - divider ready bit reset value
     - cannot change an output: every deflation reloads the divider eight
       cycles before the reciprocal is used
   * - port-select group valid stuck at 1
     - cannot change an output: stale sums can only enter before group 0,
       which is always taken
   * - lane 0 imaginary capture delay inverted
     - cannot change an output at 4 to 7 lanes, where accumulator A holds its
       total in both cycles around the capture; at 8 lanes it would show, and
       the bench cannot change LANES
   * - select-phase clock-gate linger bit
     - changes only how long a clock gate stays open, not any output

The run after the new tests (``signoff run --only mutants``, 9 minutes)
caught 27 of 30 overall and 17 of 20 in control, with two mutants proved
equivalent and one set aside by the tool's RAM rule.

Coverage (``--only coverage``, 45 minutes): 99.4% of lines (1,670 of 1,680)
and 98.6% of branches (577 of 585). The uncovered items are the control
state machine's ``default`` arm, the clamp and saturation limits of the
deflation (Q2 never saturates in the cases), one bank arm of the skip path
and the scan-mode arm of the reset synchronizer.
