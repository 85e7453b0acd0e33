Clock gates on register groups
==============================

Each unit runs on one clock gate that csi_ctrl opens for the unit's phases,
and inside that window most of the wide registers load in few cycles. We put
the register groups that have a load enable behind clock gates of their own,
so that their flops see no clock edge in the cycles where they hold. A group's
gate hangs off its unit clock, its enable is the group's load condition or the
synchronized reset, and its test enable is ``scan_en``, brought into each unit
as ``test_enable``. The register moves to the gated clock and loses the
enable, so synthesis drops its hold multiplexer. Every enable comes from
registers through a little logic (a compare, a multiplexer or an OR).

Measurement
-----------

``tools/own_group_duty.sh`` runs the workload test of the bench (three full
reports) in the simulator with ``tests/own/group_duty_probe.sv`` bound into the
units. For every candidate group the probe counts the edges of its unit clock
and the edges that load the group, and for a group with parts of their own
(the eight rows of the staging buffer, say) the loads of each part. The run
takes 49,617 core cycles. The unit clock shares come out as in the activity of
release 1.0's sign-off power run (0.3718 for ``u_gate_cov.u_icg.ENA`` there):
0.372 for the covariance engine, 0.448 for the eigen engine, 0.458 for the
quantizer, 0.520 for the ingress, 0.152 for the energy unit and 0.965 for the
lanes.

``scripts/clock_gate_energy.py`` reads the clock pin energies from the TT LVT
sequential library, at a clock slew of 20 ps, with VDD and VSS summed as
sign-off's power run sums them:

.. list-table::
   :header-rows: 1

   * - cell and state
     - energy a cycle
     - at 1351.68 MHz
   * - ``SDFHx1`` clock pin, flop holding
     - 1.252 fJ
     - 1.692 uW
   * - ``ICGx2`` clock pin and output, gate open
     - 1.749 fJ
     - 2.36 uW
   * - ``ICGx2`` clock pin, gate shut
     - 0.391 fJ
     - 0.53 uW

The flop figure agrees with release 1.0's sign-off power, which puts 1.69 uW
on each bit of ``u_ctrl.cfg_ports`` (clock always running, no data toggles).
At 40 ps the flop figure rises by 3% and the open gate's by 8%.

For the leaves we went back to release 1.0: of its 620 clock buffers, the 460
that drive a clock pin in the final netlist take 5.34 mW in its sign-off
power, 11.6 uW each.

Width rule
----------

A gate costs at most 2.36 uW of its own clock energy, and we count a leaf
buffer of 11.6 uW on top, 14.0 uW in all. It saves 1.692 uW for each bit and
each unit of idle share, where the idle share is the fraction of the run in
which the unit clock runs and the group does not load. A group breaks even at
8.3 bits times idle share. We gate a group only where that product reaches
20.6, two and a half times the break-even. The cost is already pessimistic,
since a leaf behind the gate toggles only when the gate is open, and the
saving leaves out the clock pin capacitance and the leaves that stop with the
flops.

At the idle shares of the eigen engine and the quantizer (0.43 to 0.46) the
rule asks for 45 to 48 bits, so we set the minimum width at 48 bits, and every
group must also pass the rule on its own measured share. A group that seldom
loads needs 57 bits in the covariance engine, whose clock runs less, and 22 in
the lanes, whose clock almost never stops.

Gates
-----

Duty is the share of the unit's clock edges that load the group. The saving
is the flop clock energy that the idle share leaves out, before the cost of
the gate and its leaf (0.53 mW for all 44 gates by the same count).

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - enable
     - duty
     - saving (uW)
   * - ``u_cov.stage_rows[0..7].u_gate_stage``
     - ``stage``, a row each
     - 8 x 512
     - ``fill_row[r] | rotate[r]``
     - 0.457
     - 1,399
   * - ``u_cov.u_gate_fill_word``
     - ``fill_word``
     - 128
     - ``est_rd_valid & ~cov_start``
     - 0.099
     - 73
   * - ``u_cov.u_gate_capture_a``, ``_b``
     - ``capture_a_re``, ``_im``; ``capture_b_re``, ``_im``
     - 2 x 296
     - ``delay_capture_a[3]``, ``delay_capture_b[3]``
     - 0.028
     - 362
   * - ``u_cov.u_gate_column_word``
     - ``column_word``
     - 256
     - ``fine_valid``
     - 0.198
     - 129
   * - ``u_cov.u_gate_exponent``
     - ``exponent``, ``exponent_min``, ``round_exponent``, ``round_bias``
     - 126
     - ``cov_start | search_final``
     - 0.003
     - 79
   * - ``u_cov.u_gate_start_row``
     - ``start_row``, ``best_diagonal``, ``best_row``
     - 76
     - ``cov_start | diagonal_valid``
     - 0.025
     - 47
   * - ``u_eigen.u_gate_column``
     - ``column``
     - 256
     - ``read_pending``
     - 0.349
     - 126
   * - ``u_eigen.conj_u_halves[0..1].u_gate_conj_u``
     - ``conj_u``, a lane half each
     - 2 x 128
     - ``tag_kind[2]`` is U and ``tag_half[2]`` is the half
     - 0.003
     - 193
   * - ``u_eigen.u_gate_vec_data``
     - ``vec_data``
     - 256
     - ``emit | skip | finish_seen``
     - 0.005
     - 193
   * - ``u_eigen.u_gate_vector``
     - ``vector``
     - 256
     - ``normal_done | start_load``
     - 0.046
     - 185
   * - ``u_eigen.u_gate_previous``
     - ``previous``, ``vector_zero``, ``last_lead``
     - 263
     - ``normal_done``
     - 0.041
     - 191
   * - ``u_eigen.write_data_halves[0..1].u_gate_write_data``
     - ``write_data``, a lane half each
     - 2 x 128
     - ``tag_kind[4]`` is COLUMN and ``tag_half[4]`` is the half, or ``finish_seen``
     - 0.021
     - 190
   * - ``u_eigen.u_gate_guard``
     - ``guard_value``, ``guard_sticky``, ``guard_negative``, ``column_half``
     - 288
     - ``tag_kind[2]`` is COLUMN
     - 0.041
     - 209
   * - ``u_eigen.u_gate_difference``
     - ``difference``
     - 144
     - ``tag_kind[3]`` is COLUMN
     - 0.041
     - 105
   * - ``u_eigen.u_gate_dr_pair``
     - ``dr_pair``
     - 72
     - ``dr_sum``
     - 0.003
     - 54
   * - ``u_eigen.u_gate_dr``
     - ``dr_quad``, ``dr``
     - 72
     - ``dr_stage[0] | dr_stage[1]``
     - 0.005
     - 54
   * - ``u_eigen.u_gate_dm``
     - ``dm``, ``t_shift``, ``t_mask``
     - 52
     - ``dm_step``
     - 0.003
     - 39
   * - ``u_eigen.normalizer.u_gate_select``
     - ``lead``, ``above``, ``select``, ``zero``
     - 62
     - ``load``
     - 0.041
     - 45
   * - ``u_quant.wideband_layers[0..1].u_gate_wideband_power``
     - ``wideband_power``, a layer each
     - 2 x 448
     - the layer's accumulation, the rotation of both, or ``eigen_start``
     - 0.021
     - 680
   * - ``u_quant.u_gate_vector_data``
     - ``vector_data``
     - 256
     - ``vector_accept | feeding``
     - 0.045
     - 190
   * - ``u_quant.u_gate_row_data``
     - ``row_data``
     - 256
     - ``pending_read``
     - 0.005
     - 198
   * - ``u_quant.u_gate_queue``
     - ``queue_phase``, ``queue_amplitude``
     - 256
     - ``out_valid``
     - 0.020
     - 195
   * - ``u_quant.u_gate_best``
     - ``best_value``, ``best_triple``, ``best_index``
     - 234
     - ``update_valid | eigen_start``
     - 0.040
     - 174
   * - ``u_quant.u_gate_wideband``
     - ``wideband``
     - 48
     - ``level_active``
     - 0.001
     - 37
   * - ``u_ingress.u_gate_est_rd_data``
     - ``est_rd_data``
     - 128
     - ``|read_select_late``
     - 0.071
     - 105
   * - ``gen_lane[0..3].u_lane.u_gate_acc_a``, ``_b``
     - ``acc_a``, ``acc_b``
     - 8 x 74
     - an accumulate op with ``sel_2`` low, or high
     - 0.325
     - 652

Every enable above is ORed with ``rst``. In all, 10,173 register bits sit
behind the 44 new gates, and by the measured duties their flops save about
5.9 mW of clock energy on the workload against 0.53 mW for the gates and their
leaves. Release 1.0 spent 16.3 mW in its flops and 6.6 mW in the clock tree,
so this estimate still has to be confirmed by sign-off's power run on a new
layout.

Groups left out
---------------

* ``u_energy.energy`` (1,280 bits): its clock runs in 15% of the run, and a
  port's 40 bits reach only 5.9 bits times idle share. One gate for the whole
  array would be open in 97% of the energy unit's cycles.
* ``u_ingress.word_data`` (128 bits) loads on ``est_valid & ready``, which
  comes from a port, and no register holds exactly that condition. A gate on
  the registered ``ready`` with the load enable kept would save about 80 uW
  (``ready`` is high in 28% of the ingress cycles, as often as the load).
* ``u_cov.column_word`` gets one gate rather than one a row, since a row of
  32 bits reaches only 11.6.
* ``u_cov.exponent_flags`` (21 bits, 7.6) and every group under 48 bits.
* The lane pipeline registers (``rows_*``, ``prod``) load every cycle.

Things to know
--------------

The staging buffer, ``conj_u``, ``write_data`` and ``wideband_power`` are
each written under several gated clocks, one for each row, lane half or layer.
The parts share no bit, and Verilator's MULTIDRIVEN warning on such variables
is waived at their declarations.

A gate is open in reset, so registers without a reset now load in reset: the
staging rows rotate, and the capture, column and operand registers take
whatever their inputs hold. None of these values reaches a port, because each
is rewritten before it is read (a subband's fill rewrites all 16 entries of a
staging row, and the queue entry is written in full before it is counted).

The capture registers of the covariance engine lost their ``if`` under the
accumulator capture label, so a mutant that inverts that condition now has no
line to act on, and the mutants that sign-off draws from the RTL change.

Results
-------

Synthesis at the slow corner, ``make SYNTH_OUT=build/gating/synth
build/gating/synth/serpens_csi.v`` with three threads. The column before the
change is the RTL of a4a05a5 synthesized the same way, and release 1.0 is
build/flow5/synth. The estimated slack is the worst register path of the
layout estimate, and the worst slack and TNS are by ideal clocks and fan-out
wires, before any repair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - before
     - after
   * - cells
     - 104,084
     - 104,268
     - 91,360
   * - registers
     - 17,705
     - 17,823
     - 17,823
   * - area (um2)
     - 34,508.4
     - 34,573.2
     - 33,572.4
   * - clock gates (``ICGx2``)
     - 11
     - 25
     - 69
   * - estimated slack (ps)
     - 18.0
     - 15.2
     - 23.8
   * - worst slack (ps)
     - -206.9
     - -161.8
     - -147.5
   * - total negative slack (ps)
     - -119,763
     - -43,771
     - -32,905

The cells that go are mostly the hold multiplexers (4,018 ``AO32x1``, 2,815
``OA331x1``, 6,578 ``INVx1`` fewer). OpenSTA on the synthesized netlist, with
ideal clocks and the SDC of ``constraints/func.sdc``, gives the 44 new enables
at least 235.7 ps of slack (``u_quant.wideband_layers[0]``, from the reset
synchronizer through its unbuffered fan-out). A gate sits above its registers
in the tree, so its enable loses the latency of the branch behind it in the
layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench (``signoff run ... --only lock,design,bench``)
     - PASS, 12 runs, 16 of 16 bench items, report cycles 16,099 as before
   * - ``make check-iteration-latency``
     - PASS, longest iteration 21 cycles (bound 22)
   * - ``make check-cfg-copy``
     - PASS, three seeds
   * - ``make check-reset-xcheck`` on the new netlist
     - PASS, RTL at 4, 6 and 8 lanes and the netlist clean, bad inputs caught
   * - ``tools/own_gate_idle.sh`` (``make check-gate-idle``)
     - PASS, 69 clock gates probed, none open while the core is idle
   * - ``tools/own_equiv.sh`` on the new netlist
     - EQUIVALENT, 102 outputs and 2,450 macro pins, from reset
   * - group duties before and after the change
     - equal for all 38 probed groups
   * - eigen unit benches (lane, normalizer, engine at 4, 6 and 8 lanes)
     - PASS, 0 mismatches
   * - ``tools/own_group_duty.sh`` on a copy whose ``capture_a`` gate never
       opens
     - FAIL as it must, the workload's report words differ

The equivalence of this RTL with the RTL before the change, from reset
(``tools/own_release_equiv.sh`` with ``RELEASE_COMMIT=a4a05a5
RELEASE_PATCH=none``), gave no answer: the search for a relation between the
registers used up its share of the 1,800 s budget at 1,255 s. We have not looked further, but the
registers that now load in reset hold other values there than before, and a
relation between the two designs has to allow for that. The same script
against release 1.1 fails at the clock pin of the coefficient bank, which the
SRAM clock gates of 05e958c changed and this change does not touch.

The unit benches of the covariance engine and the quantizer were not run.
They do not elaborate at a4a05a5 either, since their lists lack
``rtl/clock_gate.sv`` and they do not connect the ports that the SRAM
wrappers and the ingress gained with the SRAM clock gates. The formal miters
of ``cov_engine`` and ``eigen_engine`` read the units without
``rtl/clock_gate.sv`` and run with one clock, so they need both for the new
gates. The M105 mutation of ``scripts/prove_survivors.sh`` looks for the
``if`` on ``delay_capture_a[3]`` around the capture, which the gate replaces.

Not done: a layout, the clock tree, sign-off's power, mutants, coverage and
gate-level simulation runs, all of which the new gates change.
