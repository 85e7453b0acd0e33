Release 1.2
===========

Release 1.2 is commit 8c5ca95. It keeps the function of release 1.1 on the
outline, pins, pin order, macro placement and power grid of release 1.0, and
removes power and area that served no function. ``make release
SIGNOFF_CORES=7`` on a fresh clone of that commit, with an empty build folder,
is release run rel4 (results at the end).

Merge of release 1.1
--------------------

The 1.1 change went into the RTL first (commit f8d7609): ``ID`` reads
0x53430101 and ``STATUS`` bit 1 reads the ``irq`` register. Before any power
change, ``tools/own_release_equiv.sh`` proved the synthesis of the merged RTL
equal to the RTL of commit 9b3c2c2 with its ``eco/rtl.patch`` (from reset,
scan held off, 33 s with the synthesis), and ``tools/own_equiv.sh`` at
f8d7609 proved that synthesis equal to the merged RTL. The same proof against
9b3c2c2 without the patch (release 1.0) fails at ``apb_prdata[0]``, its
self-test. The bench is release 1.1's, twelve runs with ``status_irq``. The
metal-only scripts of 1.1 left main; 1.1 rebuilds from its own commit.

Power target
------------

The split of release 1.0's sign-off power (``runs/power-01.rst``) found
28.2 mW of SRAM power in clock edges with ce low, 46.0 mW that the limits add
to the 14 macros whatever they do, 1.8 mW of SRAM leakage and 1.4 mW in the
access cycles. With all idle SRAM energy and all sequential and clock
switching removed, 63.6 mW would be left, so 60 mW is out of reach. The
target is therefore 114.6 mW less 90% of the idle SRAM energy (25.4 mW) and a
quarter of the sequential and clock power (5.7 mW): 83.5 mW, set before the
first design change and held as a goal on ``power_mw`` in
``signoff/serpens_csi.toml``.

Power before and after
----------------------

Both on the same workload and window at TT: release 1.0 from sign-off run
whole6 on layout flow-15, release 1.2 from sign-off run rec12 on layout
flow-16, split by ``scripts/power_split.py``.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.2
   * - all
     - 114.62
     - 76.71
   * - SRAM macros
     - 77.45
     - 49.22
   * - of them, clock edges with ce high / low
     - 1.32 / 28.15
     - 1.32 / 0.002
   * - of them, the limits' fixed share and leakage
     - 46.00 and 1.80
     - 46.00 and 1.80
   * - sequential
     - 16.28
     - 11.22
   * - clock tree and gates
     - 6.56
     - 5.32
   * - combinational
     - 14.32
     - 10.95
   * - of it, hold cells
     - 0.62
     - 0.05
   * - leakage of all
     - 2.10
     - 2.04

.. list-table:: SRAM power per macro, mW (clock with ce low in brackets)
   :header-rows: 1

   * - macro
     - release 1.0
     - release 1.2
   * - covariance bank 0
     - 7.14 (2.75)
     - 4.37 (0.0001)
   * - covariance bank 1
     - 7.12 (2.75)
     - 4.36 (0.0001)
   * - covariance bank 2
     - 7.18 (2.77)
     - 4.37 (0.0001)
   * - coefficient bank
     - 5.80 (1.65)
     - 4.15 (0.0001)
   * - estimate banks 0 to 8, each
     - 5.02 (1.82)
     - 3.20 (0.0001)
   * - estimate bank 9
     - 5.02 (1.85)
     - 3.16 (0.0001)

Each macro keeps 3.0 or 4.0 mW of the limits' fixed share and 0.13 mW of
leakage. The split still counts two clock edges with ce low for each macro:
the probe on the RTL sees 962 edges of estimate bank 0 where the sign-off's
activity of the netlist gives 960.

.. list-table:: Sequential and clock power by unit, mW
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.2
   * - covariance engine
     - 4.81
     - 2.97
   * - lanes, four
     - 5.70
     - 5.25
   * - quantizer
     - 2.67
     - 1.26
   * - eigen engine
     - 2.15
     - 0.79
   * - clock tree buffers
     - 6.54
     - 4.87

Area, hold cells and timing
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - cell area (sign-off)
     - 17,780.9 um2
     - 16,026.8 um2
   * - placed cells, synthesized cells
     - 124,940, 104,070
     - 101,323, 91,346
   * - hold cells: scan / SRAM / functional / mixed
     - 10,854: 9,750 / 287 / 727 / 90
     - 1,471: 403 / 70 / 996 / 2
   * - setup, func, SS / TT / FF
     - +36.8 / +159.7 / +213.7 ps
     - +16.5 / +136.4 / +186.0 ps
   * - setup, shift, SS
     - +4,255.1 ps
     - +4,196.3 ps
   * - hold, func and shift, FF / TT / SS
     - +13.6 / +24.1 / +38.7 ps
     - +11.1 / +18.8 / +33.1 ps
   * - worst clock-path slew, SS / TT / FF (both modes)
     - 51.7 / 45.3 / 42.4 ps
     - 41.8 / 34.6 / 32.3 ps
   * - SLVT share
     - 10.5%
     - 12.3%
   * - utilization after the swap / placed / by sign-off
     - 61.84% / 63.18% / 64.9%
     - 60.27% / 61.44% / 61.9%
   * - static IR drop
     - 0.79%
     - 0.96%

Function checks
---------------

The bench passes its twelve runs on the RTL and on the netlist, with 16,099
cycles for a full report. Coverage is 99.6% of lines and 98.9% of branches.
The new mutant draw catches 27 of 30 and 16 of 20; the sign-off command
proved 4 and 1 more equivalent and set 2 and 1 aside. Of the survivors, 16 and 32 fail the
gate-idle check and 20 fails the cov unit bench; 95, 101, 106 and 109, and
mutant 105 of the 1.0 draw in its gated form, are proved equivalent by
``make prove-survivors`` (``runs/proofs-03-gated.rst``).

Release run rel4
----------------

``make release SIGNOFF_CORES=7`` on a fresh clone of 8c5ca95, with an empty
build folder, beside CI run 8c5ca95 for its first 17 minutes. It passed in
46 min 28 s:

::

    sign-off serpens_csi: SIGNOFF PASS serpens_csi: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 13 passed, 0 failed

.. list-table:: Time of each part of release run rel4
   :header-rows: 1

   * - part
     - time
   * - synthesis to GDS and views
     - 10 min 4 s
   * - sign-off command, ``-j 7``, under the release bars
     - 32 min 42 s
   * - own checks
     - 3 min 28 s

Under ``--release`` every check passed or had nothing to judge, nothing was
pending, ``goals`` passed 6 of 6 (power 76.709 mW against 83.5, cell area
16,027 against 17,781 um2, hold +11.07 ps at FF in both modes, the die and the
report cycles) and ``record`` found all 18 recorded figures within 2% of
``runs/signoff.csv``. The clone rebuilt the layout exactly: its synthesized
netlist, final DEF and final netlist are byte-equal to those of run flow-16,
from which sign-off run rec12 recorded the figures. The views equal the
committed ones (``rebuilt``, 4 of 4).

The own checks were iteration latency, CFG copy, floorplan, routing,
gate-idle, four-state reset, clocks, views, scan shift, equivalence, SLVT
share, hold buffers and accumulator loops. CI run 8c5ca95 (``.ci/run`` on a
clean clone with an empty HOME) passed 20 checks, 0 failed, in 16 min 55 s.
