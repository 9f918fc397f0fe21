Clock tree and global route of the cluster
==========================================

Runs: ``make cts-cluster groute-cluster`` after ``make place-cluster`` at
commit d08d01e's RTL (8 threads, seed 1; three runs gave identical
figures). Figures are the flow's own timer with global-route parasitics,
5% derates and the SDC's uncertainty, not the sign-off command; no
detailed route has been made.

The first run hung the eight SRAM clock pins straight on leaf nets of the
register tree. At typical, 88 register clock pins on those leaves were over
the 60 ps clock-slew limit (122.7 ps worst), and at global route the port
registers lay up to 33.3 ps from the mean arrival at SS, over the 30 ps
window. Each SRAM now gets a buffer of its own beside the nearest ungated
leaf buffer, which cleared both. Tightening the tree builder's skew bound
from 40 to 30 ps built the same tree (25.9 ps of skew).

.. list-table::
   :header-rows: 1

   * - Figure
     - At global route (after the tree)
     - Target
   * - Insertion at SS, registers
     - 224.5 to 302.4 ps (221.4 to 288.8)
     - at most 380 ps
   * - Insertion at SS, SRAM clock pins
     - 237.2 to 285.7 ps
     - at most 380 ps
   * - Insertion at FF, registers
     - 131.9 to 181.2 ps (127.8 to 172.1)
     - at most 380 ps
   * - Port registers from the mean arrival
     - 10.7 ps at SS, 9.7 ps at FF
     - at most 30 ps
   * - Clock-pin slew at typical, worst
     - 34.6 ps (placement wire estimates)
     - at most 60 ps
   * - Setup WNS / TNS at SS
     - +13.1 ps / 0 (+21.3)
     - about -42 ps or better
   * - Hold WNS / TNS at FF
     - +10.0 ps / 0
     - 0 or better (10 ps margin set)
   * - SLVT share
     - 5.9% (6.0%)
     - at most 28%
   * - Cells
     - 72,695 (71,641), from 68,731 placed
     -

The tree has 418 buffers and 8 SRAM buffers; hold repair added 2,493
buffers after the tree and 1,054 at global route. Global routing reports
248 gcell edges over the adjusted capacity by 262 tracks, with free tracks
left on all of them; the tightest spot (111.7, 84.4) um is at 112% of what
detailed routing can fill. Total wire length is 597,375 um. The worst setup
path runs in lane 4's ALU (``e2_sum`` to ``result``), the worst hold path
through a block-mover shift register.

Not run: detailed routing, extraction and every sign-off check after
placement. The top has no clock tree yet.
