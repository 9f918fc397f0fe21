Design plan
===========

Kalimba-VPU is the vector imaging DSP subsystem of a camera and printer SoC.
The SoC's control processor decodes the vector instruction stream and sends
128-bit decoded operations to the subsystem over a valid/ready link. A
dispatcher at the top level delivers each operation to the clusters that it
names. Each of the four clusters issues one operation per cycle to all of
its lanes, and every lane has its own register file, three-input ALU,
multiply-accumulate unit and enable stack. A cluster holds 8 KB of local
memory in four banks. The top level holds 32 KB of shared memory behind a
five-master crossbar, an AXI4 system port for the SoC's DMA fabric and
AXI4-Lite control registers.

The subsystem is implemented in ASAP7 for 1.18 GHz (847 ps) at the slow
corner (SS, 0.63 V, 100 C), with hold also checked at the fast corner. The
cluster is a hardened partition placed four times. What is seen at the ports
and registers is defined in the Interface specification, and this plan does
not repeat it.

The lane follows "A Vector DSP for Imaging" (CICC 2002), in its description
of the parallel data paths. That design has eight 32-bit data paths fed by
one instruction, sixteen 16-bit MACs and four 32-bit accesses per cycle to a
four-bank memory interleaved on 32-bit words, enable bits whose saved state
allows nested conditionals, loop control that disables data paths past the
end of an array, scatter accesses that can put the data path index in the
address LSBs, and accumulators that split into four 24-bit or two 40-bit
fields. The ALU follows the TMS320C82 parallel processor article (IEEE Micro,
August 1996), section "Data unit" and its sidebar on the data path hardware
with the three-input ALU. There the barrel rotator feeds the ALU's B input
and the mask generator its C input, ahead of the add, so a shift-and-add or a
field extract takes one pass.

The sizes, counts and margins below were computed from the plan's
estimates and the ASAP7 abstracts before the first synthesis. Section
"Sizes after the first synthesis" gives the figures that replaced them, and
runs/ records the runs. Figures that rest on the fakeram SRAM models are
estimates, because those models are typical-only abstracts.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Own instances (plan)
     - Macros in the level
   * - ``kvpu_cluster``
     - 4 (``u_cluster0`` to ``u_cluster3``)
     - 75,000
     - 8 ``fakeram7_256x32``
   * - ``kvpu_top``
     - 1
     - 30,000
     - 8 ``fakeram_256x128``

The subsystem totals about 330,000 instances and 40 SRAM macros. The sizing
parameter is ``LANES`` in ``kvpu_pkg``, planned at 8 and accepted from 4 to
8. Throughput scales with it. It is set after the first full synthesis to
the value whose cluster cell count comes nearest 75,000. The sign-off
command fits about 110,000 synthesized cells in one level, so a cluster
that exceeded that at 4 lanes would be reported and not cut.

Sizes after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 8 lanes the cluster synthesized to 112,904 cells and 12,334 flops, about
13,300 cells a lane, more than half of it in the MAC. LANES is therefore 5,
which gives the count nearest 75,000. Throughput per lane is unchanged (two
16-bit MACs per lane per cycle), and a unit-stride access of 5 lanes takes
two bank cycles. The figures of the current placement follow.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Now
   * - Cluster cells (synthesized)
     - 75,000
     - 65,708
   * - Cluster flops
     - 9,000 to 12,000
     - 9,606
   * - Top own cells (synthesized)
     - 30,000
     - 43,945
   * - Cluster outline
     - 176.9 by 110.7 um
     - 180.02 by 112.55 um (1.599:1)
   * - Spine height
     - 146 um
     - 146.3 um
   * - Die
     - 363.8 by 367.4 um
     - 370.01 by 371.25 um

The top's own logic is larger than planned because the crossbar, the
dispatcher and the AXI4 port buffer requests and responses over round trips
of 6 to 9 cycles across the spine, and ASAP7 has no enable flop. The
outline grew with the flops that the timing fixes added in the MAC and ALU
(runs/02-synthesis-5-lanes.rst). The AXI4 read channel's output stage added
136 flops to the top (runs/07-first-routing.rst).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 28c50e9. From that commit on, a change to rtl/
needs a reason from a sign-off report, a review finding or a failing test,
and is recorded in runs/. The outlines at freeze are below.

.. list-table::
   :header-rows: 1

   * - Level
     - Die outline
     - Area
   * - ``kvpu_cluster``, 62% starting utilization at 1.6:1
     - 180.02 by 112.55 um
     - 20,261 um2
   * - ``kvpu_top``
     - 370.01 by 371.25 um
     - 137,366 um2

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - port ``clk``
     - 0.847 ns in func, 10 ns in shift
     - clusters, dispatcher, shared crossbar, AXI4 port, event counters
   * - ``clk_lite``
     - ``clk`` divided by 2 in ``kvpu_clock_div``
     - 1.694 ns in func
     - AXI4-Lite port and control registers

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps, at
every corner. The two clocks are synchronous and are timed together, with no
exception between them. The divider is a clock gate whose enable toggles
every cycle, so ``clk_lite`` rises on every second rising edge of ``clk``. A
generated clock is defined on the gate output. ``lite_phase`` is a register
on ``clk`` that is generated in ``kvpu_clock_div`` from the next value of the
toggle register and is reset only with the toggle. Its use at the SoC is
described in the Integration notes.

Each clock domain has its own reset input, active low, asserted
asynchronously and released through a two-stage synchronizer
(``kvpu_reset_sync``). Every other register uses a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. The synchronizer
drives a pipelined reset tree of replicated registers with the same depth
to every register of the domain. ``rst_n`` covers the ``clk`` domain and
``rst_lite_n`` the control registers and the AXI4-Lite port. What each reset
does at the ports is given in the Interface specification, section Resets.

The divider's toggle register is reset only while both resets are asserted,
so a reset of one domain never stops ``clk_lite``. While the toggle is in
reset, the divider's gate is held open and ``clk_lite`` runs at the ``clk``
rate, so that the synchronous resets of the Lite domain act at power-on. The
same rule holds for every clock gate of the design. Its enable is forced on
while the reset of its domain is asserted.

The modes are ``func`` and ``shift``. In shift, ``test_mode`` and
``scan_en`` are 1, ``clk`` runs at 100 MHz and the divider passes every
``clk`` edge, so every register shifts on ``clk``. Every register is a scan
flop except the two stages of each reset synchronizer. Clock gates are ICG
cells behind ``kvpu_clock_gate``, with their test enable tied to
``test_mode``.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Queue and issue
     - ``kvpu_issue``
     - 8-entry operation queue on the cluster's operation input. Decodes one
       operation per cycle and broadcasts it to every lane through
       replicated broadcast registers. Holds the remaining element count.
   * - Enable control
     - ``kvpu_enable_stack``, one per lane
     - 8-deep enable stack for nested predication. Overflow and underflow
       set the sticky error flag.
   * - Lane
     - ``kvpu_lane``, ``LANES`` copies
     - ``kvpu_regfile`` (16 x 32 bits, three read ports, one write port),
       ``kvpu_alu`` (three-input ALU with barrel rotator and mask generator,
       split 8 and 16-bit arithmetic with saturation) and ``kvpu_mac`` (two
       16x16 or four 8x8 multiplies into packed 2 x 40-bit or 4 x 24-bit
       accumulators, dot product and SAD).
   * - Lane-to-bank crossbar
     - ``kvpu_bank_xbar``
     - Address generation for strided, gather and scatter accesses,
       per-bank conflict check and grant, the stall, write data to the banks
       and read return to the lanes.
   * - Local banks
     - ``kvpu_local_bank``, 4 copies
     - One 512 x 32 bank built from two ``fakeram7_256x32``.
   * - Block mover
     - ``kvpu_block_mover``
     - Shared-memory port, 128 bits each way. One beat reads or writes one
       word in each of the four local banks.

Only the fields that a cluster uses are kept in its queue entries, and the
MAC's partial products are compressed before they are registered. Both keep
the flop count near the floorplan's estimate.

Pipeline
~~~~~~~~

The cluster issues one operation per cycle through seven stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - ALU
     - MAC
     - Memory
   * - Q
     - queue head
     -
     -
   * - I
     - decode, broadcast registers
     -
     -
   * - R
     - register read, bypass, enable check, interlock
     - register read, bypass
     - register read, bypass
   * - E1
     - rotate and mask the B operand, generate the mask
     - partial products
     - address generation, compare with a running block move's range
   * - E2
     - three-input add or logic, saturation, sign extension
     - product reduction
     - conflict check, grant, stall, macro inputs, block move start
   * - E3
     - result register
     - accumulate with saturation
     - macro read into each lane's return register
   * - W
     - write back
     - write back of an accumulator read-out
     - write back

The ALU rotates and masks in E1 and adds or combines in E2, as in the data
unit cited above, so ADD and SUB with a shift, EXTRACT and INSERT each take
one pass. INSERT is the three-input logic function in E2 on A, the rotated B
and the mask. W is the only register-file write stage for every class, and
results are bypassed to R from E3 (ALU) and from W (every class).

An operation waits in R, with a bubble sent into E1, on the register and
enable hazards listed in the Interface specification, section Cluster
pipeline. ENABLE and LOOP operations update the enable stacks and the
remaining count at the end of E1, so R waits only while one is in E1. With
these rules a dependent ALU operation leaves R three cycles after its
producer (two bubbles), and the consumer of a load leaves R four cycles
after the load (three bubbles). The load-to-use latency of 4 cycles is
within the specification's limit of 5. A MAC followed by a MAC or an
accumulator read-out does not wait, because the accumulate completes in
E3 in one cycle.

Two loops are fixed at one cycle. The first is the bank conflict check,
grant and stall in E2. The remaining-request mask of the memory operation
in E2 is arbitrated per bank, the granted lanes drive the macros, and the
stall holds stages I to E2 of every lane in the same cycle and sends a bubble
into E3. The stall drives clock-gate enables in each lane, about five gates a
lane, and not the enables of every pipeline register. The second loop is the
40-bit accumulate with saturation in E3, whose sum is written back to the
accumulator in the same cycle.

Each lane has a load return register that is written in the cycle after
that lane's own grant and lies outside the stall gate. A word read in an
early grant cycle is therefore kept while the other lanes are served. With
8 lanes, a unit-stride access uses all four banks in each of two cycles,
which gives four 32-bit accesses per cycle.

A block move starts when its operation reaches E2, so every older memory
operation has been granted. The addresses of a younger memory operation are
compared in E1 with the running move's local range, and an operation with a
match waits in E2, without requesting a bank, until the move completes.
Younger operations outside the range and every ALU, MAC and control
operation go on. The lanes have priority at the banks, and the block mover
takes a bank cycle after at most four cycles of waiting, stalling the lanes
for that cycle.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Dispatcher
     - ``kvpu_dispatch``
     - Takes an operation when every enabled cluster that it names can
       accept it and delivers it to all of them in the same cycle. Keeps a
       pending flag per cluster.
   * - Shared crossbar
     - ``kvpu_shared_xbar``
     - Five masters (four clusters and the AXI4 port) to eight banks of
       128 bits, round robin per bank, one request in arbitration per master.
   * - Shared banks
     - ``kvpu_shared_bank``, 8 copies
     - One ``fakeram_256x128`` each.
   * - AXI4 port
     - ``kvpu_axi_port``
     - AXI4 slave into the shared memory, with independent read and write
       paths that share one crossbar request per cycle.
   * - Control registers
     - ``kvpu_lite_regs``
     - AXI4-Lite slave on ``clk_lite``. Events are counted and captured on
       ``clk`` and read over the synchronous path to ``clk_lite``.
   * - Clock and reset
     - ``kvpu_clock_div``, ``kvpu_reset_sync``
     - Divide by 2 with test bypass, reset synchronizers.

The ``fakeram_256x128`` macro has no write mask. A partial-strobe AXI4 write
is therefore a read and a write of one word, and the bank is locked to the
AXI4 port from the read's grant to the write's grant. Every top-level input
and output is registered at the port, and every cluster port is registered
inside the cluster within about 20 um of its pin.

Floorplan
---------

Cluster floorplan
~~~~~~~~~~~~~~~~~

The cluster outline is a rectangle of aspect 1.6:1 with its wide side on
the port edge. It is sized for a starting utilization of 62% of cells and
macros over the core. The estimate at 8 lanes is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - Scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - 9,000
     - 0.3645
     - 3,281
   * - Other cells
     - 66,000
     - 0.08
     - 5,280
   * - ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 8
     - 351.1
     - 2,809
   * - Total
     -
     -
     - 11,370

At 62% the core is 18,338 um2. A margin of 2.16 um (eight rows) on every
side keeps cells clear of the edge pins and holds the ends of the rails and
the outer straps. With the outline at 1.6:1 the core is 172.6 by 106.4 um
(3,196 sites by 394 rows) and the outline is 176.9 by 110.7 um. The pipeline
as drawn can reach 12,000 flops. At the same instance count the cells and
macros then take 12,223 um2 and the outline grows to 183.2 by 114.5 um. The
outline is set from the first synthesized count.

The four local banks stand in the middle of the core. Each bank's two
macros are stacked in one column 84 um high, and the columns form two
facing pairs (banks 0 and 1, banks 2 and 3) with their pin edges toward the
crossbar logic between them. The first half of the lanes, rounded up, is
placed west of the banks and the rest east (lanes 0 to 2 and 3 to 4 at 5
lanes), and the banks stand where they split the free width in that ratio. The queue, issue logic and block mover sit at the port
edge. Every SRAM input needs about 50 ps of hold in the macro model, so room
for hold buffers is left at each pin edge (42 inputs per macro), or the
macros are clocked early at the cost of address setup. Every cluster port
is on the north edge in the cluster's own coordinates. The cluster routes
M1 to M6.

Top floorplan
~~~~~~~~~~~~~

The top is a horizontal spine with two clusters above it and two below.
``u_cluster0`` (west) and ``u_cluster1`` (east) are above the spine and are
mirrored about the x axis (MX). ``u_cluster2`` (west) and ``u_cluster3``
(east) are below it (R0). Every cluster's port edge faces the spine. The
AXI4 port sits at the spine's west end, the dispatcher at its east end and
the control registers and clock divider near its middle. The channels
between clusters hold only wires.

::

             north: AXI4 (rev A), routed down over C0 on M7
    +---------------------------+------------------------------+
    |  C0 (MX)                  |  C1 (MX)                     |
    +-----------------------------------------------------------+
  W |  AXI4 port | shared banks and crossbar | dispatcher      | E  op link
    +-----------------------------------------------------------+
    |  C2 (R0)                  |  C3 (R0)                     |
    +---------------------------+------------------------------+
             south: clock, resets, AXI4-Lite, scan

The clusters block M1 to M6 and M7 runs north to south, so every east to
west wire of the top stays inside the spine on M2, M4 and M6. About 1,500
wires cross the middle of the spine: each master's 272 request and response
wires to the far banks, and the operation bus to the west clusters. The
eight shared banks (16.72 by 84 um each) stand in one row, centred in the
spine's height, as four pairs with facing pin edges. They block M1 to M4, so
only M6 crosses them. M2 is left to local wiring and is not counted below.

.. list-table::
   :header-rows: 1

   * - Spine height
     - Over the banks (M6 only)
     - Free of banks (M4 and M6)
     - Raw M4 and M6 tracks
     - Share taken by 1,500 wires
   * - 106 um (first estimate)
     - 84 um
     - 22 um
     - 2,115
     - 71%
   * - 146 um (plan)
     - 84 um
     - 62 um, as two 31 um bands
     - 3,573
     - 42%

The tracks are counted at the M4 pitch of 0.048 um and the M6 pitch of
0.064 um. A 146 um spine leaves more than half of the raw tracks for the
spine's M6 straps, the crossbar's local wiring and the hold buffers. The
spine height is therefore set by its wiring and not by the bank height. A
global route of the spine carrying the crossbar and operation buses, with
its overflow reported, confirmed the height before the die was frozen
(runs/03-top-spine-route.rst). The spine's rows are placed to at most 40%
and may reach 45% once the tree, hold repair and the hold ECO have added
their cells; the routed top stands at 41.3% (runs/07-first-routing.rst).

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Derivation
   * - Cluster outline
     - 176.9
     - 110.7
     - core and margin, above
   * - Channel between clusters
     - 10
     -
     - the specification's limit
   * - Spine
     - 363.8
     - 146
     - wiring, above
   * - Die
     - 363.8
     - 367.4
     - 176.9 + 10 + 176.9 by 110.7 + 146 + 110.7

The clusters stand at the die edges and the core is the whole die. The
north and south pins lie over the clusters on M7, which the clusters do not
use, so no margin is needed at the die edge. The die is slightly larger
than the plan's first estimate of 354 by 360 um, because that estimate took
the cluster core as its outline. With a 12,000-flop cluster the die grows
to 376.4 by 375.0 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Revision A
     - Revision B
   * - North
     - AXI4 system port (410 pins on M7, over ``u_cluster0``)
     -
   * - West
     -
     - AXI4 system port (410 pins on M4, on the spine)
   * - East
     - operation link (130 pins, on the spine)
     - operation link
   * - South
     - ``clk``, ``rst_n``, ``rst_lite_n``, AXI4-Lite, ``lite_irq``,
       ``lite_phase``, scan (129 pins)
     - as revision A

The AXI4 port logic is placed at the spine's west end from the start, so
both pin sites reach it. The revision A pins run down over ``u_cluster0`` on
M7, about 110 um with no buffer. The revision B pins land on the spine's
west end. The pin order of both revisions is defined in the Integration
notes. The top routes M1 to M7, and M8 and M9 carry power.

Clock plan
----------

The clock enters on the south edge at the channel between ``u_cluster2``
and ``u_cluster3``, and its root runs north in that channel to the middle of
the spine. The top's tree runs along the spine to the four cluster clock
pins, each at the middle of its cluster's port edge, and to the top's own
registers. Each cluster builds its own tree from its clock pin.

.. list-table::
   :header-rows: 1

   * - Segment
     - Insertion, at most
   * - ``clk`` pin to each cluster's clock pin (top)
     - 270 ps
   * - cluster clock pin to every register and macro clock pin (cluster)
     - 380 ps
   * - ``clk`` pin to any register
     - 650 ps
   * - ``clk`` pin to every ``clk_lite`` register
     - 450 ps

The caps balance the subsystem with the neighbouring ISP, and the two
shares add up to exactly the 650 ps total, so neither level has room to
borrow. The top balances its own ``clk`` registers to the mean arrival at
the cluster port registers, so that the paths across the cluster boundary
see no planned skew. Port registers of every level are kept within 5% of the
period (42 ps) of their mean arrival. The ``clk_lite`` registers are at most
450 ps from the pin while ``clk`` registers may be at 650 ps, so a path from
a counter on ``clk`` to a ``clk_lite`` register loses up to 200 ps of skew
from its 847 ps, which the short read path covers.

About 9,000 flops per cluster must be reached within 380 ps, and the
first-synthesis flop count decides whether the estimate holds. Flops and
clock buffers are LVT.

Timing budgets
--------------

Timing uses extracted parasitics and a 5% on-chip derate on data and clock
paths, late on launch and early on capture. Common path pessimism is
removed, so only the unshared branches of a clock tree are derated.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Budget
   * - ``clk`` period
     -
     - 847.0 ps
   * - Setup uncertainty
     - 3% of 847 ps
     - 25.4 ps
   * - Register to register, data path
     - (847 - 25.4) / 1.05
     - 782 ps
   * - Clock derate on unshared branches
     - 5% late plus 5% early
     - 10 ps per 100 ps of unshared branch
   * - SRAM clock to output
     - 218 ps typical, plus 10% for a typical-only model
     - 240 ps (estimate)
   * - SRAM read to register, data path
     - (847 - 25.4 - 240) / 1.05
     - 554 ps (estimate)
   * - SRAM input setup and hold
     - macro model
     - 50 ps each (estimate)
   * - Port-register clock skew
     - 5% of the period, about the mean
     - 42 ps

Paths inside a cluster share the clock tree down to the cluster's trunk, so
their unshared branches are short. A path across the cluster boundary shares
only the top's trunk, and with up to 500 ps of unshared branch it loses
about 50 ps to the clock derate. The top balance above keeps that loss the
same for every cluster.

Port budgets count from the mean clock arrival at the port registers. The
external share is set as the input or output delay, and the internal share
is what remains after the uncertainty.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - External
     - Internal, less uncertainty
   * - AXI4 system port, in and out
     - ``clk``
     - 40%, 338.8 ps
     - 482.8 ps
   * - Operation link, in and out
     - ``clk``
     - 40%, 338.8 ps
     - 482.8 ps
   * - ``lite_phase``
     - ``clk``
     - 45%, 381.2 ps
     - 440.4 ps
   * - AXI4-Lite
     - ``clk_lite``
     - 45%, 762.3 ps
     - 880.9 ps
   * - Cluster ports, in and out
     - ``clk``
     - 50%, 423.5 ps
     - 398.1 ps

``lite_phase`` is a ``clk`` output, so its budget is a share of the ``clk``
period. The cluster budget is split 50% outside and 50% inside in both
directions. Because every cluster port is registered near its pin, the
inside share is mostly unused, and the outside share carries the top's route
along the spine. Scan ports are budgeted in shift only. The Vt mix allows at
most 28% of cells to be SLVT, with LVT unrestricted.

Revision B tightens two budgets, and revision A must leave the difference as
setup slack on the same paths so that the ECO does not have to rebuild them.

.. list-table::
   :header-rows: 1

   * - Paths
     - Revision A
     - Revision B
     - Setup slack left in revision A
   * - AXI4 system port, in and out
     - 40%
     - 52%, internal 381.2 ps
     - 102 ps
   * - Operation link, in
     - 40%
     - 50%, internal 398.1 ps
     - 85 ps

Power
-----

The cluster grid has M1 and M2 rails and M5 and M6 straps. The cluster's
supply pins are its M6 straps. The macros' supply pins are M4 stripes, and
the M5 straps cross them. The top has an M8 and M9 mesh with via stacks
through M7 onto the clusters' M6 straps and onto its own M5 and M6 grid in
the spine. The top is fed at bump sites on M9, whose pitch and rail pattern
are given in the Integration notes.

The static drop limit of 3% of the supply is shared between the levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Fed at
     - Load
   * - Cluster
     - 1.0%
     - 6.3 mV
     - its M6 supply pins
     - its cells, and 8 macros at 2.0 mW (16 mW)
   * - Top
     - 2.0%
     - 12.6 mV
     - the M9 bump sites
     - the spine's cells, 8 banks at 5.0 mW (40 mW), and each cluster's
       power at its M6 supply pins
   * - Subsystem
     - 3.0%
     - 18.9 mV
     -
     -

The macro powers are the specification's assumptions, and every drop that
rests on them is an estimate. The logic power of each level comes from the
activity of the sustained workload run (``+test=workload``) in the sign-off
power check, which has not been run on a routed level yet. In
the top's analysis, each cluster's power from that run is applied at its M6
supply pins, for revision A and revision B. Without it the top would carry
only its own current and report too little drop.

Revision B
----------

Revision B of the SoC floorplan moves the DMA fabric west. Both revisions
are delivered. Revision B is an ECO on the routed revision A top level, and
the RTL, scripts and database of revision A stay as they are.

* The AXI4 system port moves from the north edge to the west edge, in the
  fabric's pin order.
* The AXI4 input and output delays tighten from 40% to 52% of the period,
  and the operation link's input delay from 40% to 50%.
* The clock tree is frozen. No clock buffer or gate is added, moved or
  resized, and any new flop joins an existing leaf and scan chain.
* At most 4,000 top-level cells are added or moved, and the cluster
  instances are not touched.
* The ECO netlist is equivalent to the frozen RTL, and every port latency
  is unchanged.

The AXI4 port logic already sits at the spine's west end, so the ECO
removes the M7 routes over ``u_cluster0`` and routes the west pins to the
same port registers over a shorter distance. Revision B has its own sign-off
configuration with the same limits, a frozen table, and its tighter port
budgets placed ahead of the locked ones, because the first matching entry
binds.

Verification and sign-off
-------------------------

The self-checking top-level testbench drives the operation link, the AXI4
port and the AXI4-Lite port and checks against the reference model. The
cluster is tested where it stands, by the same testbench. Its runs are
``+test=alu``, ``+test=mac``, ``+test=enable``, ``+test=memory``,
``+test=move``, ``+test=axi``, ``+test=lite``, ``+test=reset_core``,
``+test=reset_lite``, ``+test=reset_both`` and ``+test=workload``. The
workload run broadcasts packed 16-bit MAC operations to all four clusters,
prints ``FIGURE macs_per_lane_cycle`` (peak 2) and gives the activity for
power. The shared-memory messages and the cluster's E2 stage are
model-checked in Murphi (``model/murphi/smem_messages.m`` and
``model/murphi/cluster_e2.m``). A four-state simulation checks that no
control output is unknown after reset, and a scan simulation shifts through
every chain.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Level
     - Modes
   * - ``kvpu_cluster``
     - cluster partition
     - func, shift
   * - ``kvpu_top``
     - top, revision A
     - func, shift
   * - ``kvpu_top``, revision B variant
     - top after the ECO, with its frozen table
     - func, shift

The cases that each run covers are listed in the Plan review.
