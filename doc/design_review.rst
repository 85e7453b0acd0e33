Design review
=============

The architecture was reviewed against the requirements before design work
began, by reviewers who had no part in the plan and worked concrete cases
through it. A second reading of the plan and the requirements added cases
R2-1 to R2-5, the review of the release 1.2 plan added DR-14 to DR-16, and
that of the 1474.56 MHz grade (release 1.3) DR-17 to DR-19, and that of the planned clock
tree (release 1.4) DR-20 to DR-23; DR-24 came up in the leakage recovery of run flow-20, and
DR-25 to DR-28 in the review of the event crossing. Each row gives the failing case, its severity, the fix in the
design, and the test or run that covers it. Run names refer to the top-level
testbench (``tb/serpens_csi_tb.sv``, selected by ``+test=NAME``) unless they
name another check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``rst_n`` falls just after an edge with ``est_valid`` and ``est_ready``
       high; a registered ready with a plain synchronous reset stays high one
       more edge, and the estimator retires a word that the core discards
       (likewise ``rpt_valid`` and ``apb_pready``)
     - high
     - ``est_ready``, ``rpt_valid`` and ``apb_pready`` are ANDed with the
       inverse of their domain's internal reset, the same timed signal that
       resets the registers (see R2-2)
     - handshake monitors in every run; ``reset_core``, ``reset_apb``
   * - DR-2
     - the output register holds a word while ``rpt_ready`` is low for 1,000
       cycles with its clock gate closed; a minimum-length reset never gets an
       edge there
     - high
     - the internal reset forces every clock gate open; the minimum reset
       length covers the synchronizer, the gate latch and an edge
     - ``reset_core`` (reset during a stalled output); four-state reset
       simulation (later stage)
   * - DR-3
     - software clears ``ENABLE``, writes a new configuration and sets
       ``ENABLE`` again within a report, and the core changes configuration
       mid-report
     - high
     - the core copies ``CFG`` only when it leaves idle; ``CFG`` writes get
       ``PSLVERR`` while ``ENABLE`` or ``BUSY`` is high; the ``BUSY``
       synchronizer keeps sampling through an APB reset
     - ``config``
   * - DR-4
     - after an odd number of reports an APB reset alone, or a core reset
       alone, makes the toggle synchronizer see a change and raises a
       phantom ``DONE``
     - high
     - the APB-side synchronizer stages and edge detectors are never reset;
       a core toggle is cleared only with both domains in reset (see R2-4)
     - ``reset_apb``, ``reset_core``, ``reset_offsets``
   * - DR-5
     - a core reset after word 1,000 of a report; the estimator continues and
       the next report is misaligned
     - high
     - the core leaves reset disarmed and waits for software to clear and set
       ``ENABLE`` after ``CORE_RESET``; the integration notes require both
       neighbours to restart at a report boundary
     - ``reset_core`` (reset at a random input and output word)
   * - DR-6
     - the largest accumulator component 65,535 with a leading-one shift
       rounds to 32,768 and wraps negative
     - high
     - the normalizer places the largest magnitude below 2^14, one guard bit
       below the sign
     - model test of the normalizer edges; eigen unit test on
       ``tests/cases/normalizer.hex`` with a sign assertion; case
       ``dr6_guard``
   * - DR-7
     - an all-zero report, a zero subband, rank 2 with one active port or a
       channel orthogonal to the start vector leave the result undefined
     - medium
     - zero vectors, a skipped deflation and zero layers have results in the
       specification, followed by the model; the start vector is a unit
       vector at the largest diagonal, so it is never orthogonal to a nonzero
       matrix
     - cases ``dr7_zero_report``, ``dr7_zero_subband``, ``dr7_one_port``,
       ``dr7_orthogonal``, ``dr7_skip``
   * - DR-8
     - energy and diagonal terms need a different conjugate in every lane in
       one cycle, while the broadcast bus carries one value
     - medium
     - each lane can multiply by the conjugate of its own operand, selected
       ahead of the multiplier
     - case ``dr8_antennas`` at one word a cycle; ``workload``
   * - DR-9
     - the deflation reciprocal cannot overlap the column writes, which need
       it
     - medium
     - the deflation steps run in series within about 45 cycles a subband at
       8 lanes
     - ``workload`` (report cycles against 12,000); eigen unit test
       (deflation cycles and scratch rows against the model)
   * - DR-10
     - the lane mapping worked only for 4 and 8 lanes
     - medium
     - row r goes to lane r mod LANES and accumulator r div LANES
     - unit tests at LANES = 4, 6 and 8; iteration-latency check
   * - DR-11
     - the estimate-bank row with fixed 20 um channels is wider than the
       outline
     - medium
     - channel width follows from the nets that cross it; the floorplan
       script computes the row's minimum width and fails when the outline is
       narrower
     - floorplan stage; floorplan check in CI
   * - DR-12
     - an outline sized before the scan swap ends above 62% once flops
       become scan flops and taps are added
     - medium
     - the outline is sized from the area after the swap, with taps
     - floorplan check (utilization after the swap and after placement)
   * - DR-13
     - a scan chain that mixes the two asynchronous clocks is never timed
     - medium
     - no chain mixes clocks; the APB-domain flops have chains of their own
     - scan stitch stage and the floorplan check; scan shift simulation and
       shift-mode timing (later stage)
   * - DR-14
     - release 1.2's 60 mW power target rests on a split of the SRAM power
       that the plan's own figures do not support: idle clocking explains
       about 30 mW of the 77.5 mW
     - high
     - the 1.0 SRAM power is split per macro from sign-off's own activity
       before any change: 28.2 mW idle clock edges, 46.0 mW the limits' fixed
       macro power, 1.8 mW leakage, 1.4 mW access cycles, nothing on the
       address and data pins. 60 mW lies below the 63.6 mW that perfect
       gating leaves, so the target is 83.5 mW by the plan's second rule
     - power split (``runs/power-01.rst``); sign-off power of the 1.2 layout
       against the ``power_mw`` goal
   * - DR-15
     - the estimate banks' shared write data toggles the pins of the nine
       banks that are not written during ingest
     - low
     - the bus stays shared: the split finds that the views charge no energy
       to data and address pins, so holding it would cost about 1,370 flops
       for nothing that sign-off or the views count
     - power split (input-pin energy of the estimate banks, 0.000 mW before
       and after)
   * - DR-16
     - removing hold buffers and enable multiplexers raises the SLVT share
     - none
     - no fix needed at 1.0's 10.5% against a cap of 32%
     - SLVT check on the 1.2 layout
   * - DR-17
     - the accumulator group times cross paths from ``acc_b`` into ``acc_a``
       and back, through two gated leaves, although these paths never carry
       data
     - medium
     - each accumulator adds the term into itself with its own adder, and
       ``sel_2`` reaches only the two gate enables, so the cross paths leave
       the design. The study of the 1.2 layout at 678.168 ps
       (``runs/speed-01.rst``) found them 7.7 ps worse than the self-loops
       through the same logic, and the self-loops 31.6 ps slower than in 1.0
     - accumulator-loop trace (``make check-accumulator-loops``: self-loops
       only, one stage each, and a copy in the 1.2 form that must fail); the
       accumulator group's slack at SS in sign-off; the locked bench. Sign-off
       run rec13: self-loops alone, group +41.4 ps at SS
   * - DR-18
     - at 678.168 ps the ready ports keep 345 ps of the period, not the
       382 ps of the other stream ports
     - low
     - the ready paths are budgeted against 345 ps; ``rpt_ready`` missed by
       15.0 ps on the 1.2 layout at the new period and is repaired with the
       rest
     - sign-off timing of the port paths at SS (``ports.rpt`` of ``make
       endpoint-slack``) and sign-off's port-register skew check. On the 1.3
       layout: ``rpt_ready`` +27.0 ps, ``est_ready`` +70.6 ps at SS
   * - DR-19
     - the one spare cycle of the iteration loop could be given to a stage
       after Vt and sizing were spent on the path that needs it
     - low
     - the stage is decided from the first measurement: lane stage 1 and the
       normalizer missed by no more than the quantizer outside the loop, so
       the loop takes no stage and keeps 21 cycles, and Vt, sizing and the
       tree were worked on the netlist with the DR-17 change alone
     - iteration-latency check (at most 22 cycles) with the locked bench;
       sign-off timing at SS. Sign-off run rec13: 21 cycles, setup +15.9 ps
   * - DR-20
     - a distribution balanced at the gates leaves subtrees of different
       depth (71 to 6,007 registers, three gate depths) up to about 80 ps
       apart at the registers
     - high
     - the planned tree balances at the registers: each gate is timed on
       its nearest early tap, the latest landing of its registers sets the
       common target, and each gate hangs on the tap that lands its
       registers there, with pads where no tap fits, then a retune and a
       leaf trim (``flow/cts_planned.tcl``)
     - register arrival per gate depth at the tree stage and on the final
       layout (``make clock-tree``, ``make check-clocks``). Attempt 3
       (flow-19): gate depths 0, 1 and 2 land at 347.6, 350.0 and 355.8 ps
       at the tree stage; skew 32.9 ps routed. Not the flow's tree yet
       (``runs/clock-02.rst``)
   * - DR-21
     - in shift mode ``rst_n`` reaches nearly every register, so every
       register is a port register and must stay within 30 ps of the mean
     - medium
     - the clock check holds every ``clk`` register, min and max, to
       ``PORT_OFFSET_LIMIT`` (30 ps) of the mean at every corner and mode
     - ``make check-clocks``. Release 1.3's tree: 15.7 ps at SS; attempt
       1 of the planned tree failed it (40.6 ps), attempt 3 passed (17.5 ps)
   * - DR-22
     - the 4.8 mW clock-power target asks for more than the whole tree
       above the leaves can give
     - medium
     - the target is set from the measured split: 1.3's 5.965 mW less half
       of the 2.357 mW in its buffers above the leaves, 4.79 mW (run
       clock-01), read from the sign-off run's power report by an own check
     - ``make check-clock-power`` after a whole sign-off run; it fails on
       1.3's run (5.965 mW) and stands in ``signoff/pending`` until a
       planned tree is signed off. Attempt 3 of the planned tree drew
       7.166 mW (run power-planned): its 129 balance-only buffers, the pads
       on the free-running nets, alone took 1.24 mW
   * - DR-23
     - leaf buffers sized by load bring back ``BUFx4`` on long leaves, 55 ps
       of slew at SS
     - low
     - leaves stay ``BUFx8`` or larger (the builder's list and the trim's
       ``CLOCK_LEAF_SIZES``), and a tap or a trimmed leaf is accepted only
       if every pin of its net keeps 40 ps at SS on the estimate
     - ``make check-clocks`` on each routed attempt; attempt 3 read 56.6 ps
       at the far pin of the root's net, not at a leaf, so the margin for
       routing on the upper nets is the open point
   * - DR-24
     - an LVT swap on the routed layout changes the load that a cell's
       drivers see and the output slew of cells where its path is the
       slowest input, so endpoints whose worst path holds no swapped cell
       lose 0.04 to 0.3 ps, some of them under the setup floor already
     - low
     - the leakage-recovery stage undoes, after its batches, the swaps on
       and near the worst path of every endpoint that fell under its bound or
       under its own slack, widening the search one level of fan-in at a
       time, and stops the flow if an endpoint is left with no swap to undo
       (``flow/vt_recover.tcl``)
     - the stage's log on flow-20 (``runs/flow-20-leakage.rst``): 23, 19, 4
       and 1 endpoints in four rounds, 2,611 swaps undone, worst setup at SS
       +14.9 ps before and after; the first form, which searched the path
       alone, stopped with endpoints and no swap to undo
   * - DR-25
     - a degenerate report flips the done and degenerate toggles together;
       the APB side delays ``DONE`` a cycle so that ``DEGENERATE`` never
       trails it, so a read sees ``DEGENERATE`` alone, and a core reset just
       after ``rpt_last`` sets ``CORE_RESET`` a cycle ahead of that report's
       ``DONE``
     - high
     - one request and acknowledge channel carries every event: the core
       holds ``DONE``, ``DEGENERATE`` and ``CORE_RESET`` as data beside a
       request toggle, the APB domain takes them together on its edge, and
       events pending before a reset ends travel in the same request or an
       earlier one
     - ``event_order`` of the event bench (``tests/unit/events``); the
       control bench's channel model (``tools/unit_ctrl.sh``)
   * - DR-26
     - ``rpt_last`` is taken at the edge where the core's internal reset
       asserts; the controller sees the report's end inside its reset
       branch and drops it, so the encoder has a whole report that sets no
       ``DONE`` and no ``REPORTS`` count
     - high
     - the channel is outside the core reset (cleared only with both
       domains in reset) and takes a report's end in the first reset cycle
     - ``reset_report_edge`` of the event bench; the control bench's
       ``reset_done`` mutant
   * - DR-27
     - two core resets end within one ``apb_clk`` period; the reset toggle
       flips twice between two samples and ``CORE_RESET`` is never set
     - high
     - a new request waits for the acknowledge of the last, and a reset that
       ends meanwhile stays pending, so ``CORE_RESET`` is set again after
       the last reset has ended
     - ``reset_close`` of the event bench; the control bench's ``no_wait``
       mutant
   * - DR-28
     - two events of one kind within one round trip of the channel (about
       three ``apb_clk`` and three ``clk`` cycles) share one request, so two
       reports would set one ``DONE`` and count once
     - low
     - none: at 100 MHz ``apb_clk`` no two reports end that close, and
       closely spaced core resets are meant to share ``CORE_RESET``
     - the control bench's channel model checks that each request carries
       every event since the last
   * - R2-1
     - carrier A's last word is taken with ``ENABLE`` high and carrier B's
       first word waiting; the core restarts with A's configuration
     - high
     - the core is disarmed after every report and needs ``ENABLE`` low and
       then high again
     - ``carrier_switch``
   * - R2-2
     - an asynchronous reset assertion reaches the handshake gating and the
       synchronous resets at untimed, skewed moments
     - high
     - the reset synchronizer times assertion as well as release, and that
       one signal drives the handshake gating, the synchronous resets and the
       clock-gate overrides
     - ``reset_min`` (resets at eight offsets within a cycle); static timing
       of the internal reset
   * - R2-3
     - an APB reset while the core is idle with ``ENABLE`` high lets the
       core start during the synchronizer delay with a half-cleared
       configuration
     - high
     - an APB reset clears ``ENABLE`` first and the configuration one
       ``apb_clk`` cycle later
     - ``reset_apb`` (APB reset while idle and enabled)
   * - R2-4
     - resets that overlap briefly clear the core's toggle while the APB side
       is just leaving reset, and the edge detector raises ``DONE`` after
       release
     - high
     - the APB domain holds ``INT_STATUS`` clear and ``apb_pready`` low for 4
       ``apb_clk`` cycles after its reset, until any toggle clear has passed
       the synchronizer and edge detector
     - ``reset_offsets`` (both resets at every relative offset)
   * - R2-5
     - software re-arms during a long core reset, and the core then waits
       for a low ``ENABLE`` for good
     - high
     - ``CORE_RESET`` is raised only after the core reset ends, and only a
       clear and set after that counts
     - ``reset_core`` (1 us reset with ``ENABLE`` toggled during it)
