First synthesis at 8 lanes
==========================

The whole design was synthesized at 8 lanes as soon as the top level existed,
with the RTL working tree of 22:13 and the helper modules ``eigen_divider``,
``eigen_normalizer`` and ``quantizer_lane``, which ``design.json`` does not list
yet. The flat netlist has 140,028 cells, 20,796 of them registers, and an area
of 39,120 um2, of which the 14 SRAMs take 19,829 um2. The synthesis estimate
met the clock by 9 ps. That is 1.75 times the planned 80,000 placed cells before any placement cell
is added. A second run kept every module to count them, which
costs some optimization across the borders (142,651 cells in all).

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - cells
   * - ``mac_lane``
     - 8
     - 39,913
   * - ``cov_engine``
     - 1
     - 26,155
   * - ``quantizer_lane``
     - 4
     - 21,032
   * - ``eigen_engine``
     - 1
     - 19,603
   * - ``quantizer``
     - 1
     - 12,526
   * - ``port_select``
     - 1
     - 7,440
   * - ``energy_acc``
     - 1
     - 6,183
   * - ``eigen_normalizer``
     - 1
     - 4,889
   * - ``est_ingress``
     - 1
     - 1,804
   * - ``serpens_csi`` (OR-combining)
     - 1
     - 1,386
   * - ``report_packer``, ``eigen_divider``, ``apb_regs``, ``csi_ctrl``
     - 1 each
     - 1,656
   * - synchronizers, clock gates, SRAMs
     -
     - 64

The quantizer with its lanes (33,558) and ``cov_engine`` (26,155) are the
largest units after the lanes. ``cov_engine`` holds about 6,800 registers, a
third of the design's, 4,096 of them the staging array of a subband's 32
estimate words (8 rows, 16 entries, 32 bits).

Reset bypass
------------

The very first run missed the clock by 4,318 ps, on a path from ``apb_rst_n``
into the core's synchronizer of the APB reset, ``u_ctrl.u_apb_reset_sync.first``.
In functional mode that path does not exist: ``reset_sync`` passes the pin
straight to its output only under ``scan_mode``, which the SDC holds at 0.
Synthesis does not carry case analysis through gates, so the script now cuts
every path from the two reset pins in synthesis alone (their only functional
path is one gate into the first synchronizer stage). The next run met the
clock.

OpenSTA still times the path in the netlist, and sign-off will too. Because
the bypass output feeds a synchronizer in the other domain, synthesis builds
the select ``scan_mode ? ~apb_rst_n : stage[1]`` as a glitch-free mux with a
consensus term, ``OA222(~scan_mode | apb_rst_n, scan_mode | q, apb_rst_n | q)``,
where ``q`` reaches two pins. Case analysis judges each gate alone, so with
``scan_mode`` at 0 the pin still reaches the output through the third term::

    Startpoint: apb_rst_n (input port clocked by apb_clk)
    Endpoint: u_ctrl.u_apb_reset_sync.first$_DFF_P_
         7    3.3   25.7   45.8 5047.1 v _129531_/Y (OA222x2_ASAP7_75t_L)
                                 -4365.7   slack (VIOLATED)

and likewise into ``apb_pready`` (-149 ps), in the netlist for layout. The cure is in the RTL: the core's
synchronizer must read the APB reset synchronizer's last stage, not the output
behind the bypass. In a copy of the RTL with a second output
``rst_sync = stage[1]`` on ``reset_sync``, wired to ``csi_ctrl``'s
``apb_rst``, the bypass became a plain two-term gate and OpenSTA no longer
found the path. That change is not in the RTL yet.

Not checked
-----------

The count includes no scan, taps or buffering. Hold is not timed by synthesis.
