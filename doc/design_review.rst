Plan review
===========

The Design plan was reviewed against the specification before design work
began. The review worked concrete cases through the plan step by step,
recomputed its budgets and kept only the faults that it could show with a
failing case. Cases 1 to 12 are the review's findings. Cases 13 to 15 come
from a second reading of the plan. Every fix is now in the Design plan or in
the Interface specification.

Every run named below exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - A load writes back in W in the same cycle as the next, independent
       ALU operation writes back in E3, and the register file has one write
       port.
     - high
     - W is the only register-file write stage for every class, with bypass
       from E3 and W to R.
     - ``+test=memory`` and ``+test=mac``, back-to-back load, ALU and
       accumulator read-out to different and equal registers
   * - 2
     - A store to local words 0 to 7 is followed by a block move of words 0
       to 31 to shared memory. The mover starts before the store reaches E2
       and sends the old words. The mirror case returns new data to an older
       load.
     - high
     - The move starts when its operation reaches E2. A younger memory
       operation waits only if one of its addresses is in the move's range,
       compared in E1. The mover gets a bank cycle after at most four
       waiting cycles.
     - ``model/murphi/cluster_e2.m``, ``+test=move`` with store,
       move and load on overlapping and disjoint ranges
   * - 3
     - An 8-lane unit-stride load grants lanes 0 to 3 in cycle c. Their
       words are on the macro outputs in c+1 while the stall holds the
       lanes, and lanes 4 to 7 read the same banks at the end of c+1, so
       lanes 0 to 3 lose their data.
     - high
     - Each lane has a return register, written in the cycle after its own
       grant and outside the stall gate. The stall holds I to E2 and sends a
       bubble into E3.
     - ``model/murphi/cluster_e2.m``, ``+test=memory`` with
       unit-stride, all-lanes-one-bank gather and back-to-back loads
   * - 4
     - With both resets asserted, the divider's toggle is held and its gate
       is shut. ``clk_lite`` never ticks, the Lite domain's synchronous
       resets never act, and the Lite outputs and control registers are
       unknown after reset.
     - high
     - While the toggle is in reset, the gate is held open and ``clk_lite``
       runs at the ``clk`` rate. Every clock gate's enable is forced on
       while its domain's reset is asserted.
     - four-state simulation, no control output unknown after reset,
       ``+test=reset_both`` with both resets released together; on the
       routed netlists every control output is known in the 8 cycles after
       the release (``make reset-x-cluster reset-x-top``,
       runs/07-first-routing.rst)
   * - 5
     - The clusters block M1 to M6 and M7 runs north to south, so all east
       to west top wiring stays in a 106 um spine, 84 um of it over banks
       that block M1 to M4. About 1,490 wires must cross the bank row
       against about 1,600 to 1,900 usable tracks, before local wiring and
       hold buffers.
     - high
     - The spine height is set by its wiring, at about 146 um, with the
       banks in one row that leaves two free bands. The die grows to match.
     - spine global route with the crossbar and operation buses, overflow
       reported, before the die is frozen: 8 edges of overflow at a 146 um
       spine (runs/03-top-spine-route.rst, run L)
   * - 6
     - A DMA posts AW for its destination and then AR for its source, and
       its W data is that read's R data. Serving the channels in arrival
       order waits for W forever. A 64-beat INCR burst is beyond a 16-beat
       limit.
     - medium
     - Independent read and write paths, each in its own order. A write
       enters the crossbar only with its W beat. Every burst type and every
       8-bit length is served.
     - ``+test=axi`` with AW before AR, W after R, and 256-beat bursts
   * - 7
     - An AXI4 write with strobe 0x000F reads word W, a cluster writes all
       of W, and the merged AXI4 write then lands and undoes the cluster's
       bytes 4 to 15, which matches no order.
     - medium
     - The bank is locked to the AXI4 port from the read's grant to the
       write's grant.
     - ``model/murphi/smem_messages.m``, ``+test=axi`` with
       partial-strobe writes racing a block move to the same word
   * - 8
     - A ``clk_lite`` register sees a ``clk`` event only in cycles where
       ``lite_phase`` is 1, so counters read half the count and one-cycle
       events are lost half the time.
     - medium
     - Events are counted and captured on ``clk`` and read over the
       synchronous path to ``clk_lite``.
     - ``+test=lite``, counters and interrupt status against known event
       counts
   * - 9
     - A status poll issued with a block move samples the cluster's busy
       before the operation has crossed the registered boundaries and reads
       idle, and a second cluster then reads stale shared data.
     - medium
     - A pending flag per cluster at the top, set at delivery and cleared
       after busy and then idle. Shared-memory writes are acknowledged, and
       a cluster is idle only when every write has been acknowledged.
     - ``+test=move`` with a move out, a poll and a move in by another
       cluster, comparing data
   * - 10
     - ``lite_phase`` in the ``rst_n`` domain is held during a core reset
       while the Lite port runs, and a self-toggling copy can come out of
       reset inverted against ``clk_lite``.
     - medium
     - ``lite_phase`` comes from the divider's toggle and is reset only
       with it.
     - ``+test=reset_core`` with ``rst_n`` alone during Lite traffic,
       checking ``lite_phase`` against the ``clk_lite`` edges
   * - 11
     - Budgeted at 45% of the ``clk_lite`` period, ``lite_phase`` would
       leave about 60 ps inside for a register on ``clk``.
     - medium
     - ``lite_phase``'s output delay is on ``clk``, so its budget is 45% of
       the ``clk`` period.
     - sign-off timing of ``lite_phase`` in func at both corners: setup
       slack +245.7 ps at SS and hold slack +83.0 ps at FF, in the top's
       slack check (third top run of runs/08-first-signoff.rst)
   * - 12
     - Register files, accumulators, queue, operands and MAC partial
       products alone reach about 9,200 flops at 8 lanes, and the rest
       brings about 12,000, which grows the outline and the clock tree.
     - medium
     - Narrow queue entries and compressed MAC products. The outline and
       the tree are sized from the first synthesized count.
     - first-synthesis flop count per unit, runs/01-first-synthesis.rst;
       the cluster's clock insertion in sign-off timing, a mean arrival of
       225.0 ps at SS in the cluster's sign-off run and at most 252.0 ps
       inside a cluster in flat timing on the sign-off netlists, against
       380 ps (runs/08-first-signoff.rst)
   * - 13
     - With no interlock, ``ADD r3`` followed directly by an ALU operation
       that reads r3 reads the old r3 in R while the ADD is in E1, because
       bypass exists only from E3 and W. An operation that follows a PUSH
       reads the old enable in R while the PUSH is in E1.
     - high
     - R interlocks on register and enable hazards and sends a bubble into
       E1, as in the Interface specification, section Cluster pipeline.
     - ``+test=alu`` with dependent back-to-back operations,
       ``+test=enable`` with operations right after PUSH, ELSE, POP and
       SETLEN, ``+test=memory`` with load-use
   * - 14
     - The rotator follows the adder, so ``ADD`` with a shift (A + (B << 4))
       cannot be done in one pass and shift-and-add takes two operations,
       against the specification's ALU.
     - high
     - The ALU rotates and masks the B operand in E1 and adds in E2, so
       shift-and-add, EXTRACT and INSERT each take one pass.
     - ``+test=alu`` with ADD and SUB at every shift, EXTRACT and INSERT
   * - 15
     - The top's IR analysis states no current for the four clusters. It
       would carry only the spine's cells and the eight 5.0 mW banks, and
       could report the top's 2.0% share met while the clusters' current
       through the M8 and M9 mesh exceeds it.
     - medium
     - Each cluster's power from the sustained workload is applied at its
       M6 supply pins in the top's analysis, for revision A and revision B.
     - ``+test=workload`` for the activity, then the top's IR analysis
       with each cluster's 62.7 mW: revision A 1.54% on VDD and 1.47% on
       VSS after the grid of runs/10-top-drop-and-buffers.rst (2.12% on the
       grid before it), revision B 1.54% and 1.47%, both in the sign-off
       runs of runs/12-release.rst

The review also renamed the AXI4-Lite reset ``rst_lite_n``, so that the
budgets for the ``lite_*`` ports cover only the interface itself.

The review recomputed the following and found them sound: the address maps
and widths at each interface, 16 MACs per cycle at one operation per cycle
and four bank accesses per cycle at the plan's 8 lanes, load-to-use within
5 cycles, the stall and
accumulate loops against the period, the clock insertion split between the
top and the cluster, the pin counts on every edge, the port budgets with
registered ports, the setup slack that revision A must leave for revision B
and the IR-drop split.

Release review
--------------

Release 1.0 was read as an integrator accepting the hand-off would read it,
and ``make signoff`` was run once from a clean clone. The findings below
were fixed for release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Neither level holds a spare cell, so a logic fix after the base
       layers are taped out needs a new base.
     - high
     - Spare groups in both levels (Design plan, Spare cells), placed by
       query, with flops on both clocks clocked from leaves behind no clock
       gate and stitched into the chains.
     - ``make check-spares-cluster check-spares-top check-spares-revb`` in
       the run of runs/13-release-1.0.1.rst, after ``make test-spares``
   * - R2
     - The top's flow turned the router's noise cures off for every class,
       the resets and the clusters' and macros' inputs among them, and
       sign-off checks neither crosstalk nor glitches.
     - high
     - Cures on at both levels; the reset pins moved to the spine's edge,
       where the router's estimate no longer finds them at risk.
     - The router's reports of the top's flow, where the coupling estimate
       no longer finds the reset nets at risk, in
       runs/13-release-1.0.1.rst, Noise cures
   * - R3
     - The cluster's hand-off shift SDC leaves 7,506 registers, and the
       top's 127, without a clock in an OpenSTA-based timer.
     - high
     - ``test_mode`` is left free in the shift SDC of both levels; the
       hand-off SDC check fails on any unclocked register.
     - ``make handoff`` with ``test-check-handoff-sdc``; the counts in
       runs/13-release-1.0.1.rst, Shift SDC
   * - R4
     - The sign-off DRC deck ran on a fifth of the top's windows.
     - medium
     - Further runs of the DRC check alone with other seeds.
     - runs/13-release-1.0.1.rst, DRC coverage, which also states what
       stays unchecked
   * - R5
     - The one ``make signoff`` call from a clean clone failed on the top's
       mutants check under load, so no single call had passed.
     - high
     - The call logs memory and load beside its runs and keeps the
       sign-off command at 8 cores.
     - The call of runs/13-release-1.0.1.rst
   * - R6
     - No CI run was recorded since revision B and the hand-off joined CI.
     - low
     - Independent CI steps run side by side.
     - runs/14-ci-run.rst

Release 1.1 review
------------------

ERROR bit 5 was read as a change to a taped-out base: first the
specification fix itself, then each place where a metal-only build could
go wrong. The cases and their tests are below; runs/16-release-1.1.rst
holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - The dispatcher drops an operation that names no enabled cluster,
       and software cannot learn that it was lost.
     - medium
     - ERROR bit 5, set two cycles after the drop and cleared by W1C, with
       IRQ_STATUS bit 1; the setting wins over a clear in the same cycle
       (Interface specification, section Control registers, and the RTL in
       ``eco/error_drop.patch``).
     - ``make eco-bench`` (``+test=drop``), ``eco-bench-bad`` (three
       broken copies fail), the sign-off bench, coverage, mutants and
       gate-level checks of both ECO configurations
   * - E2
     - The clear path reads ``lite_wdata[5]``, whose pin lies on M7 over
       ``u_cluster0``, where M1 to M6 belong to the cluster, so a new wire
       could need a supply layer or break a cluster's wiring.
     - high
     - The wire runs on M7 to a spare buffer in the spine and down through
       V6; the cluster's GDS and the top's M8, M9, V7 and V8 stay as
       released.
     - ``frozen`` (base layers, pins, M8, M9) and ``lvs`` of both ECO
       configurations; ``make eco-layers``
   * - E3
     - The top has six spare flops on ``clk_lite``, all in the control
       registers' group, 107 to 112 um from the logic that the clear path
       joins; a long wire there could break the slew limit or hold.
     - medium
     - Three of them hold the clear path's port, hold and core-side bits.
       The worst slew, on ``spare_lite_aoi22_0/A1``, is 298 ps of the
       320 ps limit at SS.
     - ``electrical`` and ``slack`` at every corner of both ECO
       configurations; ``make check-spares-m1 check-spares-m1-revb``
       (domains kept)
   * - E4
     - Setting the bit in the cycle after the drop would run through the
       dispatcher's head-mask logic, the top's worst path, across the spine.
     - high
     - The drop is registered beside the dispatcher (group ``g1``) and
       sets the bit one cycle later. The extra load on the head's logic
       costs setup: revision A's worst path moves from +63.1 to +47.9 ps,
       revision B's from +58.1 to +47.2 ps. Two spare buffers lengthen the
       drop register's data input, which otherwise missed hold by 23.9 ps.
     - ``slack`` at SS, TT and FF of both ECO configurations; flat timing
       of both ECO revisions
   * - E5
     - A spare flop behind a clock gate would stop whenever that gate's
       enable is low, and the new bit would miss drops.
     - high
     - Every spare flop hangs on an ungated leaf of ``clk``, or on the
       divider's gate for ``clk_lite``; the taken ones keep that clock and
       their place in the scan chains.
     - ``make check-spares-m1 check-spares-m1-revb`` (clock traced to its
       port); ``make scan-shift-top`` on both ECO netlists
   * - E6
     - A metal change could alter a port's timing or a handshake beyond the
       new bit.
     - high
     - None needed: only ERROR and IRQ_STATUS reads and ``lite_irq``
       differ, and only after a dropped operation.
     - ``make eco-trace-compare`` on both revisions
   * - E7
     - The sign-off DRC deck draws a fifth of the top's windows, so the
       ECO's changed windows may go unchecked by it.
     - medium
     - The router's own check of the ECO's routes reports no violation.
       The windows with a change that the sign-off runs did not draw are
       listed.
     - ``make eco-layers`` with the sign-off runs' DRC windows
       (runs/16-release-1.1.rst, DRC)

Speed grade review
------------------

Grade g1250 was read as the release's layouts at a shorter period, first for
the targets of the grade itself, then for the three faults that the plan's
review found in it. runs/18-grade-g1250.rst holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - The grade must meet 800 ps at SS with 5% OCV, hold at SS, TT and FF,
       the insertion caps and its port budgets, in the release's outlines,
       without an RTL change and with SLVT at most 28%.
     - high
     - Both levels are synthesized afresh at 800 ps. That alone met the
       period at placement (+14.8 ps in the cluster, +49.2 ps at the top,
       SLVT 5.9% and 3.1%), so the other physical means were not taken.
     - The sign-off command on ``kvpu_cluster-g1250`` and
       ``kvpu_top-g1250``; ``make flat-timing-g1250``, ``make
       check-final-cluster-g1250 check-final-top-g1250`` (SLVT)
   * - G2
     - The grade's outline would follow its synthesis: a cluster a few
       cells larger fails the die-area goal, which leaves 1.4 um2 over the
       release's die, and one more site column moves every pin.
     - high
     - Both grade levels take the release's die and core as fixed values,
       and the pins come from the outline and the pin order alone.
     - ``make check-grade-pins``: the grade cluster's abstract against the
       release's (size and 426 pins' shapes) and the grade top's 671 pins
       against revision A's places; it fails on a moved pin in
       ``tests/cases/grade_pins_bad`` (``make test-grade-pins``)
   * - G3
     - The noise-cure decision read an estimate that the router prints only
       with the cures on, so an empty list would have turned them off and
       left resets and cluster inputs unguarded.
     - high
     - The cures are decided from a global route with them on and one from
       the same tree with them off. They buffer 5 reset nets, 610
       cluster-input nets and 321 macro-input nets that are direct without
       them, so they stay on, for 12,829 cells, 13.4 ps of setup at global
       route and 13.0 mW. The cluster's input budgets take 90 ps for an
       edge that the estimate reports as slowed.
     - ``make noise-cures-report`` on the grade top's two global routes
       (its bad case: ``make test-noise-cures``); the cluster's budgets
       from ``make cluster-shares-g1250``; flat timing of the grade
   * - G4
     - The plan put the reset pins on the south edge, where their wires
       cross the southern clusters on M7, while the layouts since release
       1.0.1 have them on the east edge.
     - medium
     - The port table of the design plan gives 132 east and 127 south
       pins, with ``rst_n`` and ``rst_lite_n`` at the east edge, and the
       grade keeps release 1.0.1's pins.
     - ``make check-grade-pins``; the reset wires' slack in ``make
       flat-timing-g1250``

Release 1.3 review
------------------

Revision B at the grade was read as the release's ECO applied to the grade's
routed revision A, and release 1.2 was read again for what that ECO cannot
change. runs/20-revb-g1250.rst holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - B1
     - At 52% an AXI4 path has 360 ps inside after the 24.0 ps uncertainty.
       Release 1.2's grade top, laid out at 40%, had -10.1 ps on the AXI4
       inputs and -5.7 ps on the outputs at revision B's budgets after
       routing, and the ECO can neither resize the clock tree nor change a
       flop's Vt to recover it.
     - high
     - The grade's revision A is laid out at revision B's budgets, with the
       AXI4 inputs and outputs keeping 10 and 50 ps more, what the
       release's pin move took from them (9.3 and 48.9 ps). It is accepted
       only when each class keeps that margin after routing.
     - ``make check-revb-margin-g1250`` (its bad case: release 1.2's grade
       top, ``make test-revb-margin``); the sign-off command on
       ``kvpu_top-revb-g1250``
   * - B2
     - The grade cluster's output budgets were not held at the top.
       smem_rsp_ready took 71.7% against 70% and status_error 61.5%
       against 50%, so a cluster that used its whole share would leave the
       flat paths at -13.6 and -92 ps while each level passed its own
       sign-off, and revision B's ECO cannot touch the clusters.
     - medium
     - The grade top's repairs time each cluster arc at the delay that the
       cluster's budget leaves it, in place of the view's own, so the top
       keeps its side. The scan ports, whose chains run from one cluster
       to the next, are re-derived to 72% in and 66% out, and the cluster
       is closed to them.
     - ``make check-cluster-shares-g1250`` (its bad case: release 1.2's
       shares, ``make test-cluster-shares``); flat timing of both grade
       tops
   * - B3
     - A revision B configuration without its own [frozen] table checks
       neither the 4,000-cell bound nor the frozen clock tree, the
       untouched clusters and the outline, and the release's table would
       compare with a revision A synthesized apart.
     - medium
     - ``kvpu_top-revb-g1250`` has its own [frozen] table on the rebuilt
       grade revision A top and proves equivalence against the patched
       RTL's netlist. Its revision B budgets stay shares of the period.
     - The frozen check of ``kvpu_top-revb-g1250``, with cells added and
       moved against 4,000
   * - B4
     - The design plan's budget derivation gave the release's setup
       uncertainty as 25.4 ps, its grade table 25.5 ps.
     - low
     - Both give 25.5 ps, 3% of 847 ps rounded up to 0.1 ps as the
       constraints write it.
     - None beyond the constraints' own figure
