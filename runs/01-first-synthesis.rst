First full synthesis and the choice of LANES
============================================

Run: ``make synth-cluster`` and ``make synth-top`` at commit 90760a0's RTL
with LANES = 8, 4 threads, ASAP7 SS libraries with SLVT barred.

The cluster came out at 112,904 cells and 12,334 flops, half again the
planned 75,000 cells and above the 110,000 synthesized cells that the
sign-off command fits in one level. The lanes take 13,300 cells each, more
than half of it in the MAC (two 16x16 and four 8x8 signed or unsigned
multipliers with carry-save products, about 7,000 cells a lane).

.. list-table:: Cells and flops per unit, LANES = 8
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - each ``g_lane[k].u_lane``
     - 12,653 to 13,264
     - 1,266
   * - ``u_issue``
     - 2,412
     - 919
   * - ``u_block_mover``
     - 2,152
     - 864
   * - ``u_bank_xbar``
     - 1,847
     - 404
   * - each ``g_bank[k].u_local_bank``
     - 195 to 213
     - 1
   * - cluster total
     - 112,904
     - 12,334
   * - top ``u_xbar``
     - 21,807
     - 8,334
   * - top ``u_dispatch``
     - 10,646
     - 3,574
   * - top ``u_axi_port``
     - 7,771
     - 2,551
   * - top ``u_lite_regs``
     - 1,233
     - 317
   * - top total (clusters as boxes)
     - 42,604
     - 14,798

A lane costs about 13,000 cells and the rest of the cluster about 8,000,
so 5 lanes come to about 69,000 cells and 6 lanes to about 84,000. LANES is
set to 5, the value nearest 75,000, as the plan prescribes. Neither the
MAC nor any other unit was cut or padded to reach the figure. The flop count
at 8 lanes (12,334) confirms the review's finding 12; at 5 lanes it is
8,471.

The top's own logic is 42,600 cells, 42% over the planned 30,000. The
shared crossbar holds request and response buffers sized for the round trips
across the spine (6 to 9 cycles with registers at both ends and in the
middle), and ASAP7 has no enable flop, so each buffered bit costs a flop and
a multiplexer. The count is within the 60,000 of the locked limit and its
1.5 times allowance, so it stands as it is.
