Synthesis at 5 lanes
====================

Run: ``make synth-cluster`` and ``make synth-top`` at commit 90760a0
(LANES = 5).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - Slack by the layout estimate
   * - kvpu_cluster
     - 69,309
     - 8,471
     - 9,145 (cells)
     - -114 ps
   * - kvpu_top
     - 42,833
     - 14,798
     - 7,323 (cells)
     - +5 ps

The cluster misses in the ALU's E2 stage. The worst path runs from the
``e2_b`` register through an inverter with a fanout of 23 (272 ps of slew),
the three-input adder, the saturation detection and a saturation select with
a fanout of 39 into ``result``:

::

   Endpoint g_lane[1].u_lane/u_alu/result[0]$_DFF_P_/D, slack -217.2076
   Startpoint g_lane[1].u_lane/u_alu/e2_b[2]$_DFF_P_/CLK, rising edge of clk
   151.5316   225.4586 ^  23  _3561_/A -> Y (INVx1_ASAP7_75t_R)
    94.4079   726.5956 ^  39  g_lane[1].u_lane/u_alu/_5001_/A -> Y (BUFx4_ASAP7_75t_R)
             1019.2769   arrival at g_lane[1].u_lane/u_alu/result[0]$_DFF_P_/D
              802.0693   required

(ideal clocks and wires by fanout, more pessimistic than the layout
estimate). The second group runs from ``u_issue/e1_func`` through the E1
address generation and the block-move range compare into
``u_bank_xbar/request_range_hit`` (-213 ps on the same basis). Both are
fixed in the RTL by moving work across existing stage boundaries, without a
new stage (see the placement records).
