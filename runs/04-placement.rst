Placement of both levels at full size
=====================================

Runs: ``make place-cluster abstract-cluster timing-view-cluster`` and then
``make place-top timing-func-top`` on commit 94d4195, from a clean checkout
(8 threads, seed 1), as CI runs them. The CI run of commit 593467a
(runs/05-ci-run.rst) gave the same figures. Timing is setup at SS with placement parasitics, 5% derates,
the SDC's uncertainty and ideal clocks; hold waits for the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Flops
     - Die (um)
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - kvpu_cluster
     - 68,731
     - 9,606
     - 180.02 x 112.55 (1.599:1)
     - 62% start, 67.6% placed
     - 5.4%
     - +15.0
     - 0
   * - kvpu_top
     - 50,223
     - 14,885
     - 370.01 x 371.25, spine 146.3
     - 38.1% of the core with macros
     - 2.0%
     - +49.3 (func)
     - 0

How the cluster got there. On the 8-lane netlist the first placement missed
by 292 ps: lane 1's ALU had spread into a crossbar channel between the
banks, and the write data to the macros ran through it. Lane groups that
keep each lane on its side of the banks during global placement took that
to -101 ps, and removing the partial blockages in the crossbar channels
(the legalizer treats them as full ones and pushed cells up to 28 um away)
to +14.9 ps. At 5 lanes, with the RTL's E1 and E2 paths shortened and
synthesis aiming at 95% of the period, the cluster places at +15.0 ps.
Its worst paths are in the MAC, from the E1 operand registers through the
partial-product compression into ``e2_sum``:

::

   Startpoint: g_lane[2].u_lane/e1_mac_a[9]$_DFF_P_
   Endpoint: g_lane[2].u_lane/u_mac/e2_sum[7]$_DFF_P_
     12   11.1   95.5   54.7  131.0 v g_lane[2].u_lane/u_mac/_11410_/Y (INVx1_ASAP7_75t_SL)
      2    2.0  100.8  107.3  656.9 v g_lane[2].u_lane/u_mac/_11762_/SN (FAx1_ASAP7_75t_R)
                             782.2   data arrival time
                             797.2   data required time
                              15.0   slack (MET)

How the top got there. With the flow SDC giving ``scan_en`` 40% of the
period outside, the enable trees into the clusters missed by 143.7 ps
(TNS -570 ps), although func timing was -0.8 ps. Both test inputs are
static through capture, so the flow SDC now counts them from the port edge,
and the top places at +49.3 ps in func mode with the same SDC. Port slacks
in func mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input slack (ps)
     - Output slack (ps)
     - Revision B needs
   * - ``axi_*``
     - 88.8
     - 120.8
     - 102 more on each
   * - ``op_*``
     - 110.4
     - 130.8
     - 85 more on the input
   * - ``lite_*``
     - 605.2
     - 212.7
     -

The AXI4 inputs leave 88.8 ps, 13 ps short of the 102 ps that revision B's
52% budget takes, because ``axi_rready`` and ``axi_bready`` feed the read
and response counters in the cycle they arrive. That is open for the ECO's
preparation.

Checks on these placements: the floorplan check passes at both levels
(outline, utilization, pin sides, macros, halos, routing layers, eight
scan chains of 1,200 or 1,201 flops in the cluster and 1,860 or 1,861 in
the top, scan enable trees with a widest fanout of 64), SLVT share 5.4% and
2.0%, early sign-off passes lock, placement taps, sdc, constrained and
exceptions on the cluster, and equivalence proves each placed netlist
equal to its RTL.
