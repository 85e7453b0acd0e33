Power grid pitch
================

The first grid had M5 straps every 10.8 um and the M8 and M9 mesh every
21.6 um. On the placement of flow-03 (netlist of 22:29, 4 lanes) the static
drop at the slow corner, by default activity and fed over the whole M9 mesh,
came to 3.96% on VDD and 4.31% on VSS, against the specification's 3%. The
worst cells sat at the ends of row pieces beside the estimate banks.

Both the rail-to-M5 and the M5-to-M8 distances count, so the grid was rebuilt
on the same placement at three other pitches, with M8 and M9 given the
extraction rules' resistance:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - mesh pitch (um)
     - VDD drop
     - VSS drop
   * - 10.8
     - 21.6
     - 3.96%
     - 4.31%
   * - 5.4
     - 21.6
     - 2.66%
     - 2.44%
   * - 10.8
     - 10.8
     - 2.00%
     - 2.72%
   * - 5.4
     - 10.8
     - 1.31%
     - 1.38%

The flow now uses 5.4 um and 10.8 um. The M5 straps take about 7% of the M5
tracks, which global routing uses to 10% (flow-04), and M8 and M9 carry no
signal. The figure is an estimate: sign-off reads the typical corner, the
workload's activity and 46 mW of SRAM power that this run did not add.
