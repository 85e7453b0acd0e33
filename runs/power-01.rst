Power split of release 1.0
==========================

Release 1.0 draws 114.6 mW on the workload at TT (sign-off run whole6 on
layout flow-15, release 1.0). Of that, 77.5 mW is in the 14 SRAM macros: the
ten estimate banks (``fakeram_256x128``), the three covariance banks and the
coefficient bank (``fakeram7_64x256``). Each bank is clocked from the clock
gate of the unit that owns it, so it sees every edge while its unit runs,
whether or not ce is high. We split the run's power into what the banks use
in the cycles in which they are accessed, what they use while idle, and what
the standard cells use by unit and class, and set the power target of the
next release from that split before any design change.

How it was measured
-------------------

The sign-off's power run of whole6 left the power of every instance
(``power/instances.tsv``), the pin activity it annotated (``activity.tcl``,
from its own simulation of the final netlist on the bench run
``+test=workload``, three full reports in 36,718.06 ns at 0.73982 ns) and the
two SRAM views it read. Its figures in ``report.json`` are 114.619 mW in all,
77.453 mW in the macros, 16.284 mW sequential, 14.318 mW combinational,
6.564 mW clock and 2.101 mW leakage.

That activity has no notion of ce. To split the macros' power by ce we ran the
same bench run on the RTL with a probe bound into ``serpens_csi``
(``tests/own/sram_power_probe.sv``). At every macro it counts the rising edges
of the clock pin, the edges with ce high and with ce low, and the toggles of
``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``, split by ce. An
input change belongs to the cycle that the next rising edge closes, and an
``rd_out`` change to the edge that made it. The probe ran on the RTL, models
and bench of commit 9ff1bfa, which are the very files whole6 read (their
hashes are in its ``report.json``), because the RTL of the work tree has
moved on since. It takes 4 s::

    POWER_PROBE_REV=9ff1bfa tools/own_power_probe.sh
    python3 scripts/power_split.py build/signoff-runs/whole --probe build/power/probe/counts.tsv \
        --netlist build/flow5/final/serpens_csi.v --sram-clocks build/flow5/8_cts/sram_clocks.txt \
        --label "sign-off run whole6 on layout flow-15, release 1.0" --json build/power/split-1.0.json

The split script takes any sign-off run folder, so the same command gives the
figures of the next release. It reconciles every macro with
``instances.tsv``, compares the probe with the run's activity and the class
totals with ``report.json``, and fails if any of them is off.

What the power run charges a macro
----------------------------------

The views give 1.345 pJ on each clock edge, rising or falling, whatever ce
is, and 0.013 pJ on each toggle of an input pin. The internal power of every
macro in ``instances.tsv`` equals the clock pin's toggles at 1.345 pJ plus
those of ``ce_in`` and ``we_in`` at 0.013 pJ, to within 2e-7 mW. The
``addr_in`` and ``wd_in`` buses get no internal power in the power run, and we
saw the same with OpenSTA on one macro alone. By the views they would add
1.648 mW, 1.45 mW of it on ``wd_in`` of the estimate banks. The switching
power of a macro is that of the ``rd_out`` nets, and the limits add
``power.macro_mw`` to each instance (3.0 mW for ``fakeram_256x128``, 4.0 mW
for ``fakeram7_64x256``, 46 mW in all).

Probe against the run's activity
--------------------------------

The RTL and the netlist are cycle-equal, and every count of edges and input
toggles agrees. The largest difference is 0.02%, which is the rounding of the
rates in ``activity.tcl`` to six digits. Each entry gives the probe's count
and then the run's, which is the annotated rate times the 36,718.06 ns.

.. list-table:: Probe on the RTL against the activity of whole6, per macro
   :header-rows: 1

   * - count
     - estimate bank 0
     - covariance bank 0
     - coefficient bank
   * - clock rising edges
     - 25,799 / 25,797.9
     - 40,520 / 40,518.9
     - 22,736 / 22,735.1
   * - of them with ce high
     - 960 / 960.2
     - 2,976 / 2,976.7
     - 228 / 228.1
   * - ``ce_in``, ``we_in`` toggles
     - 18, 6 / 18, 6
     - 5,916, 624 / the same
     - 456, 228 / the same
   * - ``addr_in``, ``wd_in`` toggles
     - 19,322, 410,541 / the same
     - 20,916, 97,352 / the same
     - 1,116, 15,054 / the same
   * - ``rd_out`` toggles
     - 39,738 (38,714 to 40,762) / 39,871
     - 743,371 (2,251 to 1,484,491) / 745,114
     - 48,640 (0 to 97,280) / 58,982

Only ``rd_out`` differs, and it cannot agree exactly. The macro model drives
X on ``rd_out`` after an edge with ce low. The simulator keeps the X, while
the sign-off's two-state run turns it into a fixed pattern, so a change to or
from X toggles a bit there or not, as the pattern has it. The probe counts
those changes apart, and the table gives its known toggles plus half of them,
with the range they allow. The run's counts lie inside the range for every
macro. The coefficient bank is 17.5% off that middle because it is never read
in two cycles in a row, so all its toggles are to or from X. The split counts
each such change as half a toggle too, in the cycle of the edge that made it,
and ``rd_out`` is only 0.17 mW of the macros.

SRAM macros
-----------

.. list-table:: SRAM power of sign-off run whole6 on layout flow-15, release 1.0, mW over the workload
   :header-rows: 1

   * - banks
     - clock, ce high
     - clock, ce low
     - pins, ce high / low
     - ``rd_out``, ce high / low
     - leakage
     - ``macro_mw``
     - total
   * - 10 estimate
     - 0.668
     - 18.232
     - 0.000 / 0.000
     - 0.024 / 0.000
     - 1.289
     - 30.000
     - 50.213
   * - 3 covariance
     - 0.635
     - 8.271
     - 0.003 / 0.003
     - 0.072 / 0.072
     - 0.387
     - 12.000
     - 21.443
   * - coefficient
     - 0.017
     - 1.649
     - 0.000 / 0.000
     - 0.001 / 0.001
     - 0.129
     - 4.000
     - 5.797
   * - all 14
     - 1.320
     - 28.151
     - 0.004 / 0.004
     - 0.097 / 0.073
     - 1.805
     - 46.000
     - 77.453

The idle energy of the banks (clock, pins and ``rd_out`` in cycles with ce
low) is 28.228 mW on average, 95% of their Liberty power less leakage.
Estimate banks 0 to 8 are accessed in 960 of the 25,799 edges they see
(3.7%), a covariance bank in 7.3% and the coefficient bank in 1.0%. The script's
per-macro table has every bank.

Standard cells
--------------

Sign-off classes an instance as clock when every output carries a clock, and
as sequential when it is a register (``power/clocks.log`` lists both groups).
Our classes from the final netlist and the Liberty views (clock tree buffers
and clock gates as clock, flops and latches as sequential) give the same for
every instance, and the totals equal ``report.json``.

.. list-table:: Standard cells of sign-off run whole6 on layout flow-15, release 1.0, mW
   :header-rows: 1

   * - unit
     - cells
     - sequential
     - clock
     - combinational
   * - unnamed logic ``_*_``
     - 84,767
     -
     -
     - 10.152
   * - clock tree buffers ``clkbuf*``
     - 620
     -
     - 6.541
     -
   * - ``u_cov``
     - 6,007
     - 4.808
     -
     -
   * - ``gen_lane[0..3]``
     - 2,703
     - 5.696
     -
     -
   * - ``rebuffer*``
     - 6,874
     -
     -
     - 3.376
   * - ``u_quant``
     - 3,464
     - 2.673
     -
     -
   * - ``u_eigen``
     - 2,723
     - 2.151
     -
     -
   * - ``hold*``
     - 10,854
     -
     -
     - 0.621
   * - ``u_energy``
     - 1,642
     - 0.495
     -
     -
   * - ``u_ingress`` (without the banks)
     - 329
     - 0.308
     -
     -
   * - clock gates ``u_gate_*``
     - 12
     -
     - 0.024
     -
   * - the rest (``u_ctrl``, ``u_apb``, ``u_select``, ``u_packer``,
       resets, port and load buffers, scan, spare cells)
     - 4,945
     - 0.153
     -
     - 0.169
   * - all
     - 124,940
     - 16.284
     - 6.564
     - 14.318

Every register keeps its RTL name through synthesis, so the sequential power
falls to units in full. The combinational power mostly does not, because
synthesis leaves its logic unnamed.

.. list-table:: Hold cells of release 1.0 by the endpoints they reach through buffers, mW
   :header-rows: 1

   * - endpoints
     - cells
     - internal
     - switching
   * - scan input (SI of a scan flop)
     - 9,750
     - 0.438
     - 0.112
   * - functional data
     - 727
     - 0.037
     - 0.008
   * - SRAM input
     - 287
     - 0.002
     - 0.004
   * - more than one of these
     - 90
     - 0.007
     - 0.003

Where the SRAM clocks leave the tree
------------------------------------

.. list-table:: SRAM clocks in the final netlist of flow-15
   :header-rows: 1

   * - banks
     - gate
     - buffers below it
     - tree net it taps
     - buffers above that net
     - lead
   * - 10 estimate
     - ``u_gate_ingress.u_icg_sram``
     - 4
     - ``clknet_leaf_2_clk``
     - 4
     - 27.3 ps
   * - 3 covariance
     - ``u_gate_cov_banks.u_icg``
     - 2
     - ``clknet_2_1_0_clk``
     - 5
     - 51.9 ps
   * - coefficient
     - ``u_gate_coef_bank.u_icg``
     - 1
     - ``clknet_leaf_10_clk``
     - 7
     - 17.9 ps

Only the ingress gate, which also clocks registers, has an ``_sram`` copy.
The covariance and coefficient gates clock nothing but their banks, so they
were moved up the tree themselves.

The target
----------

The target is 60 mW, or, if the split shows that out of reach, 114.6 mW less
90% of the SRAMs' idle energy and less a quarter of the sequential and clock
power. 60 mW is out of reach. The limits' 46.0 mW for the macros moves with no
design change, and with the macros' leakage (1.805 mW), their power in
accessed cycles (1.420 mW) and the combinational power (14.318 mW), which
follows the data and not the clock, 63.5 mW stays. Clock gating can remove at
most the idle SRAM energy (28.228 mW) and the sequential and clock power less
its leakage (22.772 mW), so the floor is 63.6 mW.

.. list-table:: Target from sign-off run whole6 on layout flow-15, release 1.0
   :header-rows: 1

   * - term
     - mW
   * - total
     - 114.619
   * - less 0.9 x SRAM idle energy (0.9 x 28.228)
     - 25.405
   * - less 0.25 x (sequential 16.284 + clock 6.564)
     - 5.712
   * - target
     - 83.502

The next release must draw at most 83.5 mW on the workload at TT. The script
judges a later run against it with ``--baseline build/power/split-1.0.json``.

What went unchecked
-------------------

* The macro power is only what the typical views and the limits state. The
  ``addr_in`` and ``wd_in`` buses cost nothing in the power run (1.648 mW by
  the views), and glitches are not counted.
* ``rd_out`` switching in idle cycles (0.073 mW) comes from the model's X after
  an edge with ce low. A real macro would hold its output.
* The hold-cell classes follow buffers to the endpoints. Looking at direct
  sinks only, 199 hold cells drive an SRAM pin.
* The unnamed combinational logic (10.2 mW) is not traced back to its units.
