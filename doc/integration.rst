Integration notes
=================

Kalimba-VPU is delivered as one hardened top level, ``kvpu_top``, that
contains four instances of the hardened cluster ``kvpu_cluster``. It is
delivered in two revisions. Revision A has the AXI4 system port on the north
edge, and revision B, made by ECO from revision A, has it on the west edge
next to the SoC's DMA fabric. The two revisions are otherwise the same, and
the cluster views serve both. Release 1.2 adds the speed grade g1250, which
takes revision A's site at a shorter ``clk`` period, and release 1.3 the
grade in revision B's site. The behaviour of every
port is defined in the Interface specification, and the floorplan, clocking
and budgets in the Design plan.

Clock and reset
---------------

``clk`` comes from the SoC's clock tree and enters at the south edge on M7,
among the AXI4-Lite and scan pins, which are centred on the channel between
``u_cluster2`` and ``u_cluster3``. The subsystem's own insertion from the
``clk`` pin to any register is at most 650 ps, and the timing views give the
measured latency for balancing with the ISP. ``clk_lite`` is made inside
the subsystem and is never seen at a port.

``rst_n`` and ``rst_lite_n`` are active low. The SoC may assert either of
them at any time, asynchronously to ``clk``, and may release it at any time,
because the release is synchronized inside. The SoC needs no reset
synchronizer of its own. ``clk`` must run while a reset is asserted. Every
register of a domain is in reset from the fourth edge of that domain's clock
after the assertion, and ``clk_lite`` runs at half the ``clk`` rate while
``rst_lite_n`` alone is asserted. A reset must therefore be held low for at
least 8 cycles of ``clk``.

.. list-table::
   :header-rows: 1

   * - Situation
     - Hookup
   * - Power-on
     - Assert both resets with ``clk`` running, and release them in either
       order.
   * - Core reset alone
     - Assert ``rst_n``. The AXI4-Lite port stays usable, so the SoC can
       read status during the reset.
   * - Control-register reset alone
     - Assert ``rst_lite_n``. The core keeps running with the reset values
       of the control registers.
   * - Scan test
     - Hold both resets high.

``lite_phase`` is how the SoC's AXI4-Lite master keeps step with
``clk_lite``. The master runs on ``clk`` and samples and drives the
AXI4-Lite signals only at a rising edge of ``clk`` that ends a cycle in
which ``lite_phase`` is high. Those edges are the rising edges of
``clk_lite``. ``lite_phase`` is a registered output on ``clk`` and is
constrained on ``clk`` in both the subsystem and the SoC. A path between
the master and a Lite port register spans two ``clk`` periods, from one
marked edge to the next. The SoC's constraints may time these paths as
two-cycle paths on ``clk``, giving this enable as the reason, and the
master's own share must stay within the AXI4-Lite budget of the Design plan.
``lite_phase`` keeps toggling during a reset of either domain alone,
and stops only while both resets are asserted.

The reset pins ``rst_n`` and ``rst_lite_n`` lie at the east edge on M6,
after the operation-link pins at the spine's north end, so that their
first buffers stand beside the pins in the spine's rows. The router's noise
cures are on at both levels: the reset nets, the nets into the clusters and
the SRAM macros, and the wires over the clusters are buffered or driven
harder where its coupling estimate finds them at risk from switching
neighbours. The sign-off command analyzes neither crosstalk nor glitches,
so these cures are the layout's only guard against coupled noise, and the
SoC's own noise analysis must cover the subsystem's ports
(runs/13-release-1.0.1.rst, Noise cures).

AXI4 system port pins
---------------------

Both revisions use the pin order below, which is the DMA fabric's pin order.
The pins are grouped by channel in the order AW, W, B, AR and R. Within a
channel the handshake pair comes first, valid and then ready, followed by the
payload in the order of the Interface specification's port table. Every bus
runs LSB first.

.. list-table::
   :header-rows: 1

   * - Positions
     - Port
     - Bits
   * - 0 to 1
     - ``axi_awvalid``, ``axi_awready``
     - 1, 1
   * - 2 to 5
     - ``axi_awid``
     - 0 to 3
   * - 6 to 37
     - ``axi_awaddr``
     - 0 to 31
   * - 38 to 45
     - ``axi_awlen``
     - 0 to 7
   * - 46 to 48
     - ``axi_awsize``
     - 0 to 2
   * - 49 to 50
     - ``axi_awburst``
     - 0 to 1
   * - 51
     - ``axi_awlock``
     - 1
   * - 52 to 55
     - ``axi_awcache``
     - 0 to 3
   * - 56 to 58
     - ``axi_awprot``
     - 0 to 2
   * - 59 to 60
     - ``axi_wvalid``, ``axi_wready``
     - 1, 1
   * - 61 to 188
     - ``axi_wdata``
     - 0 to 127
   * - 189 to 204
     - ``axi_wstrb``
     - 0 to 15
   * - 205
     - ``axi_wlast``
     - 1
   * - 206 to 207
     - ``axi_bvalid``, ``axi_bready``
     - 1, 1
   * - 208 to 211
     - ``axi_bid``
     - 0 to 3
   * - 212 to 213
     - ``axi_bresp``
     - 0 to 1
   * - 214 to 215
     - ``axi_arvalid``, ``axi_arready``
     - 1, 1
   * - 216 to 219
     - ``axi_arid``
     - 0 to 3
   * - 220 to 251
     - ``axi_araddr``
     - 0 to 31
   * - 252 to 259
     - ``axi_arlen``
     - 0 to 7
   * - 260 to 262
     - ``axi_arsize``
     - 0 to 2
   * - 263 to 264
     - ``axi_arburst``
     - 0 to 1
   * - 265
     - ``axi_arlock``
     - 1
   * - 266 to 269
     - ``axi_arcache``
     - 0 to 3
   * - 270 to 272
     - ``axi_arprot``
     - 0 to 2
   * - 273 to 274
     - ``axi_rvalid``, ``axi_rready``
     - 1, 1
   * - 275 to 278
     - ``axi_rid``
     - 0 to 3
   * - 279 to 406
     - ``axi_rdata``
     - 0 to 127
   * - 407 to 408
     - ``axi_rresp``
     - 0 to 1
   * - 409
     - ``axi_rlast``
     - 1

.. list-table::
   :header-rows: 1

   * - Revision
     - Edge
     - Position 0
     - Layer
     - Pitch
     - Span
   * - A
     - north, over ``u_cluster0``
     - west end
     - M7
     - the M7 tracks clear of the supply straps, 0.30 um on average
     - 123.9 um, from x = 1.1 um
   * - B
     - west, on the spine
     - south end
     - M4
     - 0.336 um (seven tracks)
     - 137.4 um, centred on the spine

The revision A pins run from x = 1.1 um to 125.0 um over ``u_cluster0``,
above the AXI4 port logic at the spine's west end, and skip the M7 tracks
under and beside the supply straps. The revision B pins fit the 146 um
spine with about 4 um to spare at each end. The exact coordinates of every
pin are in the abstract of each revision.

Power and bumps
---------------

The supply nets are ``VDD`` and ``VSS``, at 0.63 V at the slow corner. The
subsystem is fed from bumps over its M9 mesh, and its static IR analysis
assumes the bump array below. The SoC's bump map must give the subsystem at
least this density of each rail, or the top's analysis must be run again on
the real map.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 40 um in x and in y
   * - Pad
     - 16 by 16 um, over M9
   * - Array
     - centred on the die, with every column and row whose pad fits inside
       the die
   * - Rails
     - ``VDD`` and ``VSS`` alternate along every row and every column, with
       ``VDD`` at the south-west corner
   * - At the die estimate (363.8 by 367.4 um)
     - 9 columns at x = 21.9 + 40 i, 9 rows at y = 23.7 + 40 j, ``VDD``
       where i + j is even (41 ``VDD``, 40 ``VSS``)

Because the rails alternate in both directions, every pad column holds both
nets. The top grid must therefore place at least one M9 strap of each net
under every pad, so that each bump lands on a strap of its own net. With
M9 straps 2.0 um wide this holds wherever the array falls if the straps of
each net repeat at most every 14.0 um (the pad width less one strap); they
repeat every 6.0 um, so every pad covers two straps of its own net. The IR
analysis feeds each net at its bumps, taking each bump as points 2 um apart
along every strap of its net under the pad, where the pad's via array
lands.

Each cluster draws 63.2 mW on the sustained workload at the typical
corner, 42.5 mW of it the SRAMs' assumed power, through its 20 ``VDD`` and
20 ``VSS`` supply pins, the M6 straps of its abstract, which the top joins
from its M7 straps. The cluster's own static drop is 0.66% on ``VDD`` and
0.62% on ``VSS``. The top's, with the four clusters' current at their pins
and fed at the bumps above, is 1.55% and 1.48% in revision A and
the same, 1.55% and 1.48%, in revision B, each of 0.70 V (runs/13-release-1.0.1.rst).
The subsystem draws 354.2 mW in all.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Value in scan test
   * - ``test_mode``
     - 1 for the whole test. Every clock gate passes its clock and the
       divider passes every ``clk`` edge, so ``clk_lite`` equals ``clk``.
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains
   * - ``clk``
     - 100 MHz while shifting

Chain k runs from ``scan_in[k]`` through the top's flops of chain k, then
through chain k of ``u_cluster0``, ``u_cluster1``, ``u_cluster2`` and
``u_cluster3`` in that order, to ``scan_out[k]``. The stages of each reset
synchronizer are outside the chains. At the plan's estimate of 9,000 flops a
cluster, each chain holds more than 4,500 flops, and one load at 100 MHz
takes more than 45 us. The real chain lengths come from scan insertion.
Only the functional and shift modes are timed, so capture is applied at the
shift rate.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff`` once both levels
are routed and revision B is made. The cluster views are the same for both
revisions, because the ECO does not touch the clusters. Every folder holds a
``MANIFEST.txt`` with the SHA-256 sum of each file.

.. list-table::
   :header-rows: 1

   * - View
     - ``kvpu_cluster``
     - ``kvpu_top_a`` (revision A)
     - ``kvpu_top_b`` (revision B)
   * - GDS
     - ``kvpu_cluster.gds``
     - ``kvpu_top.gds``, with the cluster GDS merged
     - ``kvpu_top.gds``, with the cluster GDS merged
   * - LEF abstract
     - ``kvpu_cluster.lef``
     - ``kvpu_top.lef``
     - ``kvpu_top.lef``
   * - Liberty timing model
     - ``kvpu_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``kvpu_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``kvpu_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Verilog netlist
     - ``kvpu_cluster.v``
     - ``kvpu_top.v``
     - ``kvpu_top.v``, from the ECO
   * - SPEF
     - ``kvpu_cluster_slow.spef``, ``_fast.spef``
     - ``kvpu_top_slow.spef``, ``_fast.spef``
     - ``kvpu_top_slow.spef``, ``_fast.spef``
   * - SDC
     - ``kvpu_cluster_func.sdc``, ``_shift.sdc``
     - ``kvpu_top_func.sdc``, ``_shift.sdc``
     - ``kvpu_top_func.sdc``, ``_shift.sdc``, with the revision B budgets

.. list-table::
   :header-rows: 1

   * - Corner
     - Process
     - Supply
     - Temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

Each Liberty model is written from the routed layout with its extracted
parasitics and propagated clocks, so its arcs include the clock insertion.
Each corner is written in a session of its own, because with several
corners loaded every model would get the slow clock-to-output delays. The
models are written from the constraints that the layout was built with,
without a driving cell on the inputs, which would otherwise count into every
arc. In the top models the clusters are timed by their own models. ASAP7 has
one set of extraction rules, so the slow and fast SPEF files hold the same
parasitics, to rounding.

The SDC files are the sign-off constraints of each mode and stand alone.
They hold plain SDC commands only, with every value resolved, no Tcl
variable and no ``source`` of another file. Times are in ps and loads in fF.
They were resolved on the routed layout at the slow corner, with propagated
clocks. Every port delay names a ``-reference_pin``, the register clock pin
nearest the mean clock arrival, so that the budgets of the Design plan count
from the mean arrival of the routed tree. Because these pins name registers
of the hand-off netlist, an SDC fits only the netlist in its own folder. The
files also hold the case analysis of the mode pins, the derates (5% on cells
and nets, 10% on the SRAM macros, which have a typical view only), the
driving cell and the output loads. Every exception keeps its written reason
as a comment. Revision B's files set the AXI4 input and output delays at 52%
of the period and the operation link inputs at 50%, where revision A has
40%.

Each SDC file is read in a fresh OpenROAD session on the netlist of its
folder, with the cluster and SRAM views as macros. It must give no error or
warning, match every port, pin, cell and clock that it names, give each
reference pin a rising edge of its clock and give every register of the
netlist its active clock edge. ``make check-handoff-sdc`` repeats this check
after showing that it fails on an SDC that sources another file, on one that
names a missing port, on one whose reference pin gets no clock edge and on
one that leaves a register behind a clock gate without a clock.

In the shift mode ``test_mode`` is 1, but the shift SDC of neither level
holds it by case analysis. The ASAP7 clock gate (``ICGx2``) has an
unconditional arc from ``CLK`` to ``GCLK``, which is the only arc that
passes a rising edge, and two conditional arcs that pass only the falling
edge. With ``SE`` held at 1 the condition ``ENA + !ENA * SE`` of one of them
is true, and OpenSTA then disables the unconditional arc as the default of
the conditional ones. Every register behind a clock gate is then left
without a clock, which was 7,506 of the cluster's 9,614 registers and the
top's 127 Lite registers behind the divider's gate. Left free, the gate
passes ``clk`` with its own delay, as it does when it is held open, and
``test_mode`` takes the shift-mode input delay of the other ports: 50% of
the 10 ns shift period at the cluster and 40% at the top. Each hand-off
shift SDC repeats this in a note at its head. The functional SDC holds
``test_mode`` at 0, which leaves the unconditional arc enabled.

The ECO scripts that make revision B from revision A are part of the
hand-off and stand in the repository, not in ``build/handoff``:
``flow/eco/revb.tcl`` (the AXI4 pin move, the buffers of the old pins taken
out and the moved nets repaired and routed again), ``flow/eco/setup.tcl``
and ``flow/eco/hold.tcl`` (setup and hold rounds on extracted parasitics),
the make stage ``eco-revb`` in tools/, revision B's constraints
(``constraints/kvpu_top_revb_func.sdc``) and its sign-off configuration
(``signoff/kvpu_top_revb.toml``). Revision B needs no RTL or testbench
change, so no patch is applied to a copy of either.

What revision B changes for the SoC: the AXI4 pins move to the west edge,
on M4, in the same pin order; the AXI4 budgets tighten to 52% and the
operation link's inputs to 50% of the ``clk`` period; every other pin, the
clock tree, the outline, the bump sites and the cluster views stay as in
revision A.

Release 1.1: metal-only ECO
---------------------------

Release 1.1 adds ERROR bit 5, which is set when the dispatcher drops an
operation that names no enabled cluster, to both revisions of the top. The
Interface specification states the current design, this bit included
(section Control registers). The patch ``eco/error_drop.patch`` holds the
change to the RTL, the reference model and the testbench, applied to a copy
of the released sources. The change is made on release 1.0.1's routed top of
each revision by rewiring 23 spare cells, with no cell added, removed, moved
or resized (``make eco-m1 eco-m1-revb``, ``flow/eco/m1.tcl``). The ECO
revisions are signed off as ``kvpu_top-m1`` (revision A) and
``kvpu_top-revb-m1`` (revision B).

For the SoC the change is the following:

* Software sees ERROR bit 5 and, through IRQ_STATUS bit 1 and its enable,
  ``lite_irq`` after an operation was dropped. A W1C write of 1 to the bit
  clears it, so ``lite_wdata[5]`` is now read. Every other register, port
  latency and handshake is as in release 1.0.1.
* Every pin, the pin order, the outline, the clock tree, the budgets, the
  bump sites and the cluster views stay as released. Each ECO revision's
  hand-off SDC files are those of its revision.
* The masks of M1 to M7 and V1 to V6 of the top change, and only near the
  spare groups and the new wires. The base layers, M8, M9, V7 and V8 are
  unchanged, and so is the cluster's GDS. ``make eco-layers`` lists the
  changed layers and windows of each ECO.

``make handoff`` writes the ECO revisions beside the released ones, in
``kvpu_top_a_m1`` and ``kvpu_top_b_m1``, with the same files and checks as
``kvpu_top_a`` and ``kvpu_top_b``. Their Liberty models differ from the
released ones in the arcs of ``lite_wdata[5]``, which now ends on a
register, and in the timing of the paths that the ECO's wires load. The
pin's input capacitance rises from 0.016 fF to 18.6 fF at the slow corner
(``lite_wdata[4]``: 15.3 fF), since its new wire runs 155 um over
``u_cluster0`` to a buffer in the spine.

The ASAP7 SRAM models have no layout, so the SRAM macros are empty cells in
every GDS. The views rest on the typical-only SRAM models, and every timing
and power figure that depends on them is an estimate.

Release 1.2: speed grade g1250
------------------------------

The speed grade g1250 is the subsystem of release 1.1, ERROR bit 5
included, synthesized and laid out again for a ``clk`` period of 800 ps in
place of 847 ps. It drops into revision A's site. The die, the cluster's
outline and every pin of both levels, supply pins included, keep their
direction, layer, shape, position and orientation, which ``make
check-grade-pins`` verifies on the grade's cluster abstract and top layout
against the release's. Its AXI4 pins stay on the north edge in the pin
order above. Revision B of the grade came with release 1.3 (below).

.. list-table::
   :header-rows: 1

   * - Clock or port
     - Derivation
     - Value
   * - ``clk`` period
     -
     - 800 ps
   * - ``clk_lite`` period
     - two ``clk`` periods
     - 1,600 ps
   * - ``clk`` in scan shift
     - as in the release
     - 10 ns (100 MHz)
   * - AXI4 system port and operation link, in and out
     - 40% of ``clk``
     - 320 ps
   * - AXI4-Lite port, in and out
     - 45% of ``clk_lite``
     - 720 ps
   * - ``lite_phase``
     - 45% of ``clk``
     - 360 ps

The port values are the external shares of the Design plan's budgets at the
grade's periods, and they count from the mean clock arrival at the port
registers, as in the release. The timing views give the grade's measured
clock latency, 443.7 ps at the top's registers at SS in release 1.2's
sign-off call.

The grade draws more power and a little more drop than the release. In
release 1.2's call the sustained workload took 373.69 mW at TT (66.49 mW a
cluster), against 354.17 mW in the release, with the macros at the
specification's figures scaled with frequency (2.12 mW for a 256x32 bank,
5.30 mW for a 256x128 bank). The static drop of both levels added per rail
is 2.23% on VDD and 2.13% on VSS, against 3%, from the same bump sites
(runs/19-release-1.2.rst). The reset and scan hookup, the ``lite_phase`` enable of the
AXI4-Lite master and the bump sites are those of revision A.

``make handoff`` writes the grade's views beside the release's, into
``kvpu_cluster_g1250`` and ``kvpu_top_g1250`` with a ``MANIFEST.txt``
each, once both grade levels are
routed (``make handoff-cluster-g1250 handoff-top-g1250``). The files have
the names of the release's files, because the blocks are still the modules
and macros ``kvpu_cluster`` and ``kvpu_top``. The SoC changes only the
folder that it reads. The Liberty libraries inside carry the grade in their
names (``kvpu_cluster_g1250_slow``, ``kvpu_top_g1250_slow`` and the other
corners), so a timing report shows which views it read.

.. list-table::
   :header-rows: 1

   * - View
     - ``kvpu_cluster_g1250``
     - ``kvpu_top_g1250``
   * - GDS
     - ``kvpu_cluster.gds``
     - ``kvpu_top.gds``, with the grade's cluster GDS merged
   * - LEF abstract
     - ``kvpu_cluster.lef``
     - ``kvpu_top.lef``
   * - Liberty timing model
     - ``kvpu_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``kvpu_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Verilog netlist
     - ``kvpu_cluster.v``
     - ``kvpu_top.v``
   * - SPEF
     - ``kvpu_cluster_slow.spef``, ``_fast.spef``
     - ``kvpu_top_slow.spef``, ``_fast.spef``
   * - SDC
     - ``kvpu_cluster_func.sdc``, ``_shift.sdc``
     - ``kvpu_top_func.sdc``, ``_shift.sdc``

The grade top's Liberty models time the clusters by the grade cluster's
models, and its SDC files are resolved at the grade's periods and pass the
same stand-alone check as the release's. The views of the two clusters are
not interchangeable, because their netlists differ and every SDC names
registers of the netlist in its own folder.

Release 1.3: revision B at speed grade g1250
--------------------------------------------

Release 1.3 adds the grade in revision B's site. It is made from the
grade's routed revision A top by the same ECO as the release's revision B,
with the grade's clusters. Each grade top goes with one floorplan revision
of the SoC (table in Release 1.4).

The grade's revision B has its AXI4 pins on the west edge on M4, in the DMA
fabric's order, each at exactly the place that it has in the release's
revision B, so it drops into the same site. Every other pin, the outline,
the clock tree and the clusters stay as in the grade's revision A. Its
budgets are revision B's shares at the grade's period:

.. list-table::
   :header-rows: 1

   * - Port
     - Derivation
     - Value
   * - AXI4 system port, in and out
     - 52% of ``clk``
     - 416 ps
   * - Operation link inputs (``op_valid``, ``op_data``)
     - 50% of ``clk``
     - 400 ps
   * - ``op_ready``
     - 40% of ``clk``
     - 320 ps
   * - AXI4-Lite port; ``lite_phase``
     - 45% of ``clk_lite``; 45% of ``clk``
     - 720 ps; 360 ps

``make handoff`` writes its views into ``kvpu_top_b_g1250``, with the
files, Liberty names and stand-alone SDC check of the other folders. The
grade's cluster views serve both grade tops. At release 1.3 the grade
cluster's scan ports take 72% of the period outside as inputs and 66% as
outputs in func mode, and the grade top holds its side of every cluster pin
to the cluster's budgets, which ``make check-cluster-shares-g1250`` checks
on the routed top.

Release 1.4: STATUS bit 5 across a hand-over
--------------------------------------------

Release 1.4 keeps STATUS bit 5 high while an AXI4 address that the port has
taken waits in its input register. A master that issues its next address
at the edge that takes the last response of the one before, as a DMA
engine does, then sees STATUS non-zero and gets no idle interrupt
(IRQ_STATUS bit 0) until its last burst is answered (Interface
specification, Control registers). The patch ``eco/status_handover.patch``
holds the RTL change and its test, and is applied after the ERROR bit 5
patch to the same copy of the released sources.

The release's tops take the change as a second metal-only change on their
ECO layouts: ``flow/eco/m2.tcl`` rewires three spare cells of group ``g5``
beside the AXI4 port after ``flow/eco/m1.tcl`` (``make eco-m1
eco-m1-revb``), so ``kvpu_top-m1`` and ``kvpu_top-revb-m1`` carry both
changes. The grade's tops are synthesized and laid out again from the
patched sources, and the grade's revision B is made again by its ECO. The
clusters of both speeds are unchanged. Each top goes with one floorplan
revision of the SoC:

.. list-table::
   :header-rows: 1

   * - SoC floorplan
     - Release (847 ps)
     - Grade g1250 (800 ps)
   * - Revision A (AXI4 on the north edge)
     - ``kvpu_top_a_m1``
     - ``kvpu_top_g1250``
   * - Revision B (AXI4 on the west edge)
     - ``kvpu_top_b_m1``
     - ``kvpu_top_b_g1250``

For the SoC the change is the following:

* From an idle port, STATUS bit 5 is set at the second ``clk`` edge after
  the address handshake, one edge earlier than before, and it no longer
  falls between two bursts whose second address is taken no later than the
  first's last response. Every other register, latency and handshake is as
  in release 1.3.
* In the release's tops every pin, the outline, the clock tree, the
  budgets, the bump sites and the cluster views stay as in release 1.1. The
  masks of M1 to M7 and V1 to V6 change near the spare groups and the new
  wires (``make eco-layers``).
* The grade's tops are new layouts in the same outlines, with every pin in
  place (``make check-grade-pins``, ``make revb-pins-g1250``) and the
  budgets of release 1.3. Their netlists, GDS and views are new, and
  ``make handoff`` writes them into the same folders.
