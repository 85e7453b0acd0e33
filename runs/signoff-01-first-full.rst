First sign-off runs on the routed layout
========================================

The routed layout of the four-lane RTL (104,504 synthesized cells, 118,071
placed and routed) was judged by the sign-off command in four partial runs,
because a whole run at this size did not fit beside the other work on the
machine. Together they cover every check except coverage, mutants, record,
rebuilt, levels and faults (coverage and mutants are in
``runs/bench-01-mutants.rst``).

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - checks
     - result
   * - ``build/flow/signoff-layout4``
     - placement, macros, electrical, parasitics, slack, corners, clocks,
       routing
     - all pass; setup +18.3 ps (func, SS), hold +9.0 ps (FF); clock skew
       31 ps, port skew 19 ps, clock slew 25 ps
   * - ``build/flow/signoff-decks2``
     - grid, lvs, drc
     - all pass; the DRC deck ran on 131 of the die's 651 windows
   * - ``build/signoff-runs/full1``
     - lock, design, gatesim, size, equiv, rtl, structure, crossings, power,
       ir, drc, lvs, sdc, constrained, exceptions, goals
     - rtl, structure, crossings, drc and goals failed; the rest pass
   * - ``build/signoff-runs/cdc1``
     - structure, crossings
     - pass, after the configuration changes below

Lines from ``full1``::

    PASS  power        4 of 4 items passed, 1570 s
    PASS  ir           2 of 2 items passed, 2009 s
    PASS  gatesim      20 of 20 items passed, 2407 s
    PASS  equiv        6 of 6 items passed, 2436 s
    FAIL  rtl          5 of 6 items passed, 3140 s
            fail registers: 272 of 18047 registers' next states differ from the RTL: u_eigen.guard_negative[0][0], ...
    FAIL  drc          3 of 5 items passed, 3522 s
            fail rule/M6.W.2: 453 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 69 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    figures: synth_cells=1.0449e+05 power_mw=115.52

Power is 115.5 mW on the workload, of which 77.5 mW is the SRAMs' locked
figures and 2.1 mW leakage at TT. The static IR drop is 0.91% (6.4 mV), well
inside 3%. Both rest on the SRAMs' abstract views and are estimates.

Diagnosis and fixes:

* drc: ``full1`` read the layout before the grid change. The via stacks
  from M5 to M8 had twenty rows, whose M6 and M7 pads broke the width and
  enclosure rules. ``flow/pdn.tcl`` now limits them to seven rows, and
  ``signoff-decks2`` on the new layout passes drc.
* structure: thirteen APB input bits are never read (``apb_paddr[1:0]`` and
  write-data bits outside every register field). They are listed under
  ``[[allow]]`` with that reason.
* crossings: the ENABLE, BUSY and event synchronizers, the APB reset into the
  core, the CFG bus and the APB chain's scan output are now listed under
  ``[[crossing]]``; ``cdc1`` passes.
* goals: ``report_cycle_margin`` needs the bench's figures, which a run
  without the bench does not have. The bench gives ``FIGURE lanes 4`` and
  ``FIGURE report_cycles 16099``, a margin of 3,901 cycles.
* rtl: 272 registers of ``eigen_engine`` are unmatched (``write_data``,
  ``difference``) or have differing next states (``guard_negative``,
  ``guard_sticky``), all of them unpacked arrays. The same netlist passes
  equiv against the synthesized netlist and gatesim with every bench run
  from random starts, so a naming or array-reading mismatch is the likely
  cause; it is not yet found and stands in ``signoff/pending``.
