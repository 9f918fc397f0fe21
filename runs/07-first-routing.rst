First routing of both levels
============================

Runs: ``make handoff-cluster`` and then ``make handoff-top`` at the RTL of
28c50e9 (8 threads, seed 1), each level from synthesis through the clock
tree, global and detailed routing, the hold ECO, the final report, the GDS
merge and the hand-off views. Figures are the flow's own timer unless a row
names the gate (``make flow-gate-<level>``, extracted parasitics in the
router's timer, sign-off SDC) or the flat timing (``make flat-timing``).
The sign-off runs of this layout are in runs/08-first-signoff.rst.

Cluster
-------

The first detailed route left four M4 spacing violations, one at each bank,
where the upper macro's lowest read-data pin sat 48 nm above the lower
macro's obstruction. The macros of a bank now stand 2.16 um apart (one row
pitch multiple, so the M4 pins stay on their tracks), and the route closed
with none. The hold ECO found nothing to repair (hold +9.1 ps at the fast
corner in both modes, above its 2 ps margin). Moving the clock-tree hooks
into flow/clock rebuilt the cluster with a DEF identical byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the pair gap
     - After
   * - Router violations
     - 4 (M4 spacing at the banks)
     - 0
   * - Setup WNS at SS, func (gate)
     - +20.2 ps (final report)
     - +13.1 ps
   * - Hold WNS at FF, func (gate)
     -
     - +3.3 ps
   * - Utilization, routed
     - 70%
     - 69.6% (cells and macros over the core)
   * - Wire length, vias
     - 451,782 um
     - 466,490 um, 760,397 vias
   * - Cells, SLVT share
     -
     - 72,385, 5.9%

Top
---

Five runs were needed. The first global route stopped at pin access: the
operation link's pins on the east edge were drawn across M6, the layer's
direction, and 97 had no access point. They now run along M6 into the die.
The first detailed route then left 16 violations: the router jogged on M6
inside ``u_cluster0`` and ``u_cluster3`` under five AXI4 pins and two
south-edge pins, where a via stack onto a cluster's M6 strap stood on the
pin's M7 track, and two link pins sat too near an M6 strap. The pin script
now keeps two pitches from straps and from the via stacks that cross the
pin's layer, and the route closed with none.

The tree builder balanced the top's registers to the cluster registers
behind each cluster pin, as the plan asks, which put the clk_lite registers
at 506 ps, over their 450 ps cap. The divider's clock gate is now moved up
the tree after it is built, and the clk_lite registers land at 353 to
403 ps at SS (global route estimate).

At 40% budgets the routed top left 101.2 ps of setup slack on the AXI4
inputs and 94.9 ps on its outputs, short of the 102 ps that revision B
needs. The flow SDC now carries the revision B budgets (AXI4 52%, link
inputs 50%), and sign-off still times 40%. The M9 straps of each net were
also brought to a 14.4 um pitch so that every bump pad of the integration
notes covers a strap of its own net; at 21.6 um the VDD pad at (105.0,
25.6) covered none, which the bump feed-point generator refused.

The hold ECO then repaired three func endpoints (worst -6.3 ps, an
AXI4-Lite write-data input) with 59 buffers and seven shift endpoints
(worst -2.6 ps, ``lite_rdata`` outputs, whose clk_lite registers run early
against the clk mean arrival in shift) with 52 buffers, and rerouted 118
and 87 nets with no violation.

The first top sign-off run (runs/08-first-signoff.rst) read 10.2% of
static drop against the 2% limit. Run 4 rebuilt the top with a denser grid:
each net's M7 straps every 3.6 um instead of 10.8 um, and M8 and M9 straps
2.0 um wide with each net every 7.2 um (1.6 um every 21.6 and 14.4 um
before). The AXI4 pins then span more of ``u_cluster0`` to keep enough
free M7 tracks beside the straps. The hold ECO repaired 3 func endpoints
with 84 buffers and 34 shift endpoints with 99 buffers. The second top
sign-off still read 2.18% on VSS, nearly all of it between the clusters'
pin middles and the nearest M7 straps, so run 5 sets the M7 pitch to
3.585 um with a VDD and VSS pair straddling each cluster's middle; its ECO
repaired 2 func endpoints with 187 buffers and 8 shift endpoints with 48.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (pins across M6)
     - Run 2 (pins along M6)
     - Run 3 (budgets, ECO)
     - Run 4 (M8, M9, denser M7)
     - Run 5 (M7 at the pin middles, this layout)
   * - Stage reached
     - global route (pin access)
     - final, GDS
     - hand-off
     - hand-off
     - hand-off
   * - Router violations
     -
     - 16
     - 0
     - 0
     - 0
   * - Setup WNS at SS, func (gate)
     -
     - +72.8 ps
     - +45.3 ps
     - +32.1 ps
     - +34.6 ps
   * - Hold WNS at FF (gate)
     -
     - -1.9 ps func, -2.6 ps shift
     - +5.8 ps func, +8.5 ps shift
     - +8.6 ps func and shift
     - +9.2 ps func and shift
   * - AXI4 in, AXI4 out, link in (slack at 40%, SS)
     -
     - 101.2, 94.9, 85.6 ps
     - 142.2, 199.0, 133.8 ps
     - 152.3, 182.8, 139.6 ps
     - 152.5, 171.4, 159.3 ps
   * - Global route overflow
     - 9 edges
     - 21 edges
     - 21 edges, 95 over adjusted capacity after repair, free tracks on all
     - 7 edges
     - 8 edges
   * - Cells (own), utilization of the spine's rows
     - 54,265 after the tree
     - 69,614
     - 70,007 (SLVT 5.2%), 41.3%
     - 70,193 (SLVT 6.0%), 41.3%
     - 69,535 (SLVT 6.3%), 41.2%
   * - Wire length
     -
     -
     - 934,864 um, 774,224 vias
     - 938,881 um, 790,770 vias
     - 941,293 um, 782,709 vias

The routed layout's gate (``make flow-gate-top``) passes: no unmatched
constraint, unconstrained endpoint, illegal placement, unconnected supply
shape, unrouted net or router violation, and positive setup and hold at
both corners in both modes. The floorplan check on the routed top passes
with the two plain channels at 9.97 um. The top's rows stand at 41.3%
(38.3% placed), over the 40% that the check allowed until now, so its range
for the top is 45% (plan, Top floorplan).

Flat timing
-----------

``make flat-timing`` on the hand-off netlists and SPEF of both levels, four
cluster copies (53,445 registers), run 5's top:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Insertion, clk registers
     - Insertion, clk_lite registers
     - Insertion inside a cluster
   * - SS, func
     - +13.1 ps
     - +25.9 ps
     - 484.7 ps
     - 379.7 ps
     - 251.0 ps
   * - SS, shift
     - +4,836.3 ps
     - +25.9 ps
     - 484.7 ps
     -
     - 251.0 ps
   * - FF, func
     - +230.5 ps
     - +9.2 ps
     - 289.9 ps
     - 221.7 ps
     - 155.5 ps
   * - FF, shift
     - +5,004.8 ps
     - +9.2 ps
     - 289.9 ps
     -
     - 155.5 ps

Run 3's top gave +13.1 ps setup and +5.1 ps hold with 458.6 ps at the clk
registers, run 4's +13.1 ps and +8.4 ps with 510.0 ps. The setup limit is
the cluster's own worst path in every run.

Limits: 650 ps for clk registers (cluster registers included), 450 ps for
clk_lite registers, 380 ps inside a cluster, counted there from the top's
cell that drives the cluster's clock pin (which includes the wire to the
pin, so it reads a little high).

Gate-level runs
---------------

``make scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top`` on
the hand-off netlists, each after its bad case failed as expected:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - scan shift, cluster
     - 8 chains of 1,200 and 1,201 flops, 4,106 bits compared, 7 s
   * - scan shift, top (runs 4 and 5)
     - 8 chains of 6,677 to 6,682 flops through the four clusters, 4,119
       bits compared, 19 s (73 s beside a sign-off run)
   * - reset, cluster and top
     - every valid, ready, status and interrupt output and ``lite_phase``
       known in the 8 cycles checked after the release

Not run here: capture-mode patterns (only shift is simulated), and any
gate-level run with delays.
