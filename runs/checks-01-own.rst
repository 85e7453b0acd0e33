Own checks of the routed layout
===============================

Three checks were added for the routed layout: the scan shift through every
chain, the equivalence proof of the final netlist against the RTL, and the
clock tree at every corner and mode. Each runs as a make target, joins the
landing checks, and was seen to fail on a bad input. The figures below come
from the routed layout of commit bdfe617 (``FLOW_DIR=build/flow3``), unless
stated otherwise.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - result
     - bad input, and what it gave
   * - scan shift
     - ``check-scan-shift``
     - 16 chains, 2,412 cycles, 0 broken, about 80 s with the cell models
     - ``--cut-chain 3`` ties the last scan input of chain 3 low:
       ``SCAN SHIFT FAIL broken chains: 3`` (on the layout of 21000a2)
   * - equivalence
     - ``check-equiv``
     - both steps proved, 40 s, peak 2.8 GB
     - ``check-equiv-self-test`` turns one AND2 before ``u_eigen.we_reg[0]``
       into an OR2: not equivalent, with a counterexample at the write enable
       of ``gen_cov_bank[0]``
   * - clocks
     - ``check-clocks``
     - 22 bounds met in func and shift at SS, TT and FF
     - ``--skew-limit 1``: 6 of 22 bounds exceeded, exit 1; a report with an
       unparsed line or missing: exit 2

Scan shift
----------

The bench holds ``scan_mode`` and ``scan_en`` high, runs both clocks at
100 MHz and feeds a random bit into every chain each cycle. Each scan output
must repeat its input exactly one chain length later, inverted when the
chain's flop count is odd (every ``SDFHx1`` drives QN), and must never be
unknown. The lengths come from the stitch stage's chain table, which is first
checked against the netlist's scan flops::

    chain  0: 1173 flops, inverted, 1239 bits out, ok
    chain  6:   97 flops, inverted, 2315 bits out, ok
    16 chains, 2412 cycles, 0 broken
    SCAN SHIFT PASS 16 chains

The cell models carry 10 ps on each flop output. Without it, a flop on a late
branch of the tree took the bit its neighbour had just launched in a Verilator
build of the same bench, and every chain looked half as long.

Equivalence
-----------

One job from the RTL to the final netlist gave no answer in 27 minutes, so the
proof is split. The synthesized netlist is proved against the RTL from reset,
guided by the synthesis stages, and the final netlist against the synthesized
one register by register::

    synthesis: Verdict: EQUIVALENT (exit 0) ... mode reset ... scan_en=0, scan_mode=0
    final_layout: Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
    EQUIV PASS build/flow3/final/serpens_csi.v

The reference leaves two reads past the end of an array as unknown
(``start_row`` and ``cov_rd`` in the eigen engine), and the job lets them take
any value. The runner stops on any other unknown, latch or undriven net.
``control_rule`` is off, so glitches on clocks and resets are not looked at.

Clocks
------

One session per mode and corner reads the final database and its parasitics.
Times in ps::

    mode   corner   clock    min    mean   max    skew  port_off  sram_off      slew
    func   slow     clk      249.9  262.1  272.3  22.4  11.6      -54.0..-20.7  69.5
    func   typical  clk      188.3  201.6  209.5  21.2  12.8      -41.2..-16.4  56.9
    func   fast     clk      154.1  168.5  176.6  22.5  13.9      -34.3..-15.0  51.5
    func   slow     apb_clk  82.4   83.0   83.4   1.0   0.5       -             26.0
    CLOCK CHECK PASS: 22 bounds met

The bounds are 60 ps of flop skew on ``clk``, port registers within 5% of the
period or 30 ps of the flop mean, and 60 ps of clock-path slew at TT. Neither
SDC sets a clock-path transition limit. The slew at TT (56.9 ps, at the input
of a level-2 clock buffer) leaves little margin.
