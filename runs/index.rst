Runs
====

One row per run that decided something. runs/signoff.csv holds the
figures that the sign-off command recorded (``signoff run --record``) and
compares later runs with. Timing is setup at SS with 5% OCV
and the SDC's uncertainty; before the clock tree, clocks are ideal. Hold is
at FF once the tree stands. Overflow is the global router's, DRC the
detailed router's violations; the sign-off command's DRC is in
runs/08-first-signoff.rst.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01-first-synthesis
     - cluster, 8 lanes
     - synthesis
     - -130 (estimate)
     -
     -
     -
     -
     - 112,904 cells
   * - 01-first-synthesis
     - top
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 42,604 cells
   * - 02-synthesis-5-lanes
     - cluster, 5 lanes
     - synthesis
     - -114 (estimate)
     -
     -
     -
     -
     - 69,309 cells
   * - 03-top-spine-route, run B
     - top
     - global route
     - not run
     -
     -
     - 3,198
     -
     - 353.9 x 359.9 um
   * - 03-top-spine-route, run K
     - top
     - global route
     - +1.4 (func)
     - 0
     -
     - 9
     -
     - 369.9 x 374.5 um
   * - 03-top-spine-route, run L
     - top
     - global route
     - +49.3 (func)
     - 0
     -
     - 8
     -
     - 370.01 x 371.25 um
   * - 04-placement
     - cluster, 5 lanes
     - placement
     - +15.0
     - 0
     - after the tree
     -
     -
     - 180.02 x 112.55 um, 68,731 cells
   * - 04-placement
     - top
     - placement
     - +49.3 (func)
     - 0
     - after the tree
     -
     -
     - 370.01 x 371.25 um, 50,223 cells
   * - 05-ci-run
     - both
     - placement, early sign-off, bench and mutants
     - +15.0 cluster, +49.3 top
     - 0
     -
     -
     -
     - as 04-placement
   * - 06-cluster-clock-tree
     - cluster
     - clock tree, global route
     - +13.1
     - 0
     - +10.0 at FF
     - 248 edges over adjusted capacity, none short
     - not routed
     - 72,695 cells
   * - 07-first-routing
     - cluster
     - detailed route (4 violations at the banks)
     - +20.2 (final report)
     - 0
     - positive
     - 10 edges after repair
     - 4
     - 70% utilization
   * - 07-first-routing
     - cluster
     - hand-off views
     - +13.1 (gate)
     - 0
     - +3.3 (gate)
     - 10 edges after repair, free tracks on all
     - 0
     - 180.02 x 112.55 um, 72,385 cells
   * - 07-first-routing, run 1
     - top
     - global route (pin access failed)
     - +29.8 after the tree
     - 0
     - +9.6 after the tree
     - 9 edges
     -
     - 54,265 cells after the tree
   * - 07-first-routing, run 2
     - top
     - GDS
     - +72.8 (gate)
     - 0
     - -1.9 func, -2.6 shift (gate)
     - 21 edges
     - 16
     - 69,614 cells
   * - 07-first-routing, run 3
     - top
     - hand-off, after the hold ECO
     - +45.3 (gate), flat +13.1
     - 0
     - +5.8 (gate), flat +5.1
     - 21 edges, free tracks on all after repair
     - 0
     - 370.01 x 371.25 um, 70,007 cells

   * - 07-first-routing, run 4
     - top
     - hand-off, denser M7 to M9 grid
     - +32.1 (gate), flat +13.1
     - 0
     - +8.6 (gate), flat +8.4
     - 7 edges
     - 0
     - 370.01 x 371.25 um, 70,193 cells
   * - 07-first-routing, run 5
     - top
     - hand-off, M7 straps at the clusters' pin middles
     - +34.6 (gate)
     - 0
     - +9.2 (gate)
     - 8 edges
     - 0
     - 370.01 x 371.25 um, 69,535 cells
   * - 08-first-signoff
     - cluster
     - whole sign-off, SIGNOFF PASS
     - +21.9
     - 0
     - +9.4 at FF
     -
     - 0 (sign-off DRC)
     - 20,261 um2 die, 72,385 cells
   * - 08-first-signoff, third top run
     - top
     - whole sign-off on run 5's layout
     - +53.6 (clusters by their views)
     - 0
     - +8.9 at FF
     -
     - 0 (sign-off DRC, 289 windows)
     - 137,366 um2 die; drop 2.12% VDD (open)
   * - 09-ci-run
     - both
     - CI through detailed routing, 15 of 15 steps
     - as 07, run 5
     - 0
     - as 07, run 5
     -
     - 0
     - as 07, run 5
   * - 10-top-drop-and-buffers, grid 4
     - top
     - drop check alone on the routed trial
     - +28.4 (flow)
     - 0
     - +9.6 at FF (flow)
     -
     - 0 (router)
     - drop 1.54% VDD, 1.47% VSS
   * - 10-top-drop-and-buffers, no noise cures
     - top
     - routed trial, flow's gate
     - +61.4 (gate)
     - 0
     - +7.0 at FF (gate)
     -
     - 0 (router)
     - 57,300 cells (was 69,535)
   * - 11-revision-b
     - top, revision B
     - ECO on the routed top, sign-off
     - +67.5 (clusters by their views); AXI4 in +80.7 at 52%
     - 0
     - +8.5 at FF
     -
     - 0 (sign-off DRC, 289 windows)
     - 57,328 cells; 421 added, 393 removed
   * - 12-release, cluster
     - cluster
     - make signoff, whole sign-off
     - +21.9
     - 0
     - +9.4 at FF
     -
     - 0 (sign-off DRC, 46 windows)
     - 20,261 um2 die, 72,385 cells, drop 0.64%
   * - 12-release, top
     - top, revision A
     - make signoff, whole sign-off
     - +67.5 (clusters by their views)
     - 0
     - +8.5 at FF
     -
     - 0 (sign-off DRC, 289 windows)
     - 137,365 um2 die, 57,300 cells, drop 1.54%
   * - 13-release-1.0.1, cluster
     - cluster
     - make signoff, whole sign-off
     - +16.0
     - 0
     - +8.8 at FF
     -
     - 0 (sign-off DRC, 46 windows)
     - 20,261 um2 die, 72,492 cells and 153 spares, drop 0.66%
   * - 13-release-1.0.1, top
     - top, revision A
     - make signoff, whole sign-off
     - +63.1 (clusters by their views)
     - 0
     - +9.1 at FF
     -
     - 0 (sign-off DRC, 289 windows)
     - 137,365 um2 die, 69,501 cells and 312 spares, drop 1.55%
   * - 14-ci-run
     - both levels, revision B
     - make ci, side-by-side steps
     -
     -
     -
     -
     -
     - 17 steps passed in 1,625 s
   * - 15-metal-eco-trial
     - top, revision A
     - metal-only ECO from spares, partial sign-off
     - +47.9
     - 0
     - +9.1 at FF
     -
     - 0 (router)
     - 0 cells added, moved, removed or resized; 50 nets rerouted
   * - 13-release-1.0.1, revision B
     - top, revision B
     - make signoff, whole sign-off
     - +58.1 (clusters by their views); AXI4 at 52%
     - 0
     - +9.0 at FF
     -
     - 0 (sign-off DRC, 289 windows)
     - 69,460 cells and 312 spares; 352 added, 393 removed
   * - 16-release-1.1, revision A
     - top, revision A with the ECO
     - make signoff, whole sign-off
     - +47.9 (clusters by their views)
     - 0
     - +9.1 at FF
     -
     - 0 (sign-off DRC, 289 windows; router 0)
     - 0 cells changed, 23 spares taken, 50 nets rerouted, drop 1.55%
   * - 16-release-1.1, revision B
     - top, revision B with the ECO
     - make signoff, whole sign-off
     - +47.2 (clusters by their views)
     - 0
     - +9.0 at FF
     -
     - 0 (sign-off DRC, 289 windows; router 0)
     - 0 cells changed, 23 spares taken, 50 nets rerouted, drop 1.55%
   * - 16-release-1.1, CI
     - both levels, all revisions
     - make ci with the ECO stages
     -
     -
     -
     -
     -
     - 24 steps passed in 1,562 s
   * - 17-reset-wire-revb
     - top, revisions A and B with the clusters
     - flat timing at SS on the flow's parasitics, reset paths
     - +17.9 (A), +5.6 (B, ``axi_bid[2]``); ``rst_lite_n`` +485.9 in both
     - 0
     -
     -
     -
     - reset wires identical in both revisions
   * - 18-grade-g1250, layout 1
     - cluster at 800 ps, release budgets
     - routed, flow gate; sign-off slack and electrical
     - +14.8 placed, +13.5 routed; sign-off +20.8
     - 0
     - +9.1 at FF; sign-off +9.5
     -
     - 0
     - 66,894 synthesized, 73,972 routed; SLVT 7.5%
   * - 18-grade-g1250, layout 1
     - top at 800 ps with the grade's clusters
     - routed, flow gate; flat timing on the flow's parasitics
     - +49.2 placed, +44.7 routed; flat +13.5
     - 0
     - +4.2 at FF; flat +4.2
     -
     - 0
     - 43,692 synthesized, 69,347 routed; SLVT 8.0%
   * - 18-grade-g1250, cures off
     - top at 800 ps, global route from layout 1's tree
     - global route
     - +30.6 (cures on +17.2)
     - 0
     - +10.1 at FF
     -
     -
     - 56,163 cells (cures on 68,992); 13.0 mW less
   * - 18-grade-g1250, layout 2
     - both levels, first grade budgets
     - routed, flow gate; sign-off slack and electrical
     - cluster +15.6, top +44.3; sign-off +23.4 and +63.1
     - 0
     - +9.7 and +4.6 at FF; sign-off +9.0 and +8.3
     -
     - 0
     - cluster SLVT 8.4%, top 7.2%
   * - 18-grade-g1250, layout 3
     - both levels, second grade budgets
     - routed, cluster gate
     - cluster +25.6, top +41.2 (flow report)
     - 0
     - cluster +8.5 at FF
     -
     - 0
     -
   * - 18-grade-g1250, layout 4
     - both levels, final grade budgets
     - routed, flow gate; flat timing on the flow's parasitics
     - cluster +18.9 placed, +20.4 routed; top +65.7 placed, +60.5
       routed; flat +20.4
     - 0
     - +2.5 and +7.5 at FF; flat +7.5
     -
     - 0
     - cluster SLVT 7.5% of 73,992, top 7.6% of 68,448
   * - 19-release-1.2, cluster
     - cluster at grade g1250
     - make signoff, whole sign-off
     - +24.8
     - 0
     - +5.5
     -
     - 0 (sign-off DRC, 46 windows; router 0)
     - 67,013 synthesized, 73,992 routed; drop 0.59%
   * - 19-release-1.2, top
     - top at grade g1250 with the grade's clusters
     - make signoff, whole sign-off; flat timing on sign-off's parasitics
     - +73.9 (clusters by their views); flat +24.8
     - 0
     - +6.2; flat +8.5 at FF
     -
     - 0 (sign-off DRC, 289 windows; router 0)
     - 43,680 synthesized, 68,448 routed; drop sum 2.23%
   * - 19-release-1.2, CI
     - both levels, all revisions and the grade
     - make ci, three runs beside the call and one alone
     -
     -
     -
     -
     -
     - 32 steps; 31 passed twice (a race, then the mutant netlist), 32
       passed in 3,279 s at 91f2890 and in 2,517 s at 3bd152c alone
   * - 20-revb-g1250, first top
     - top at grade g1250, cluster pins held, scan and two output budgets
       widened
     - detailed routing; share and margin checks
     - AXI4 +38.5 / +74.9, link +33.7 at revision B's budgets
     -
     -
     -
     -
     - shares within budget; ``smem_rsp_ready`` 64.1%, ``status_error``
       34.5%, so their budgets went back to 70% and 50%
   * - 20-revb-g1250, cluster and top
     - grade cluster and revision A top at release 1.3's budgets
     - detailed routing; flow gates, share and margin checks
     - cluster +15.7 (gate); top AXI4 +68.9 / +75.2, link +46.4 at
       revision B's budgets
     - 0
     -
     -
     -
     - every cluster pin within its budget, least margin 6.4 ps
       (``scan_out``); top SLVT 8.1% of 71,352
   * - 20-revb-g1250, ECO
     - grade revision B by ECO on revision A
     - pin move, repair, routing, hold ECO
     - after the move AXI4 out -37.8 (17 ends); after repair AXI4 in
       +44.0, out +32.9, link +45.7
     -
     - +9.6 (func, on the ECO's estimates)
     -
     -
     - 181 cells added by the pin move, 393 buffers removed
   * - 20-revb-g1250, call
     - grade cluster, top and revision B
     - make signoff in the working checkout at 9fbb3d7
     - cluster +26.4, top +44.5 (A), +35.6 (B); flat +23.7 (A)
     - 0
     - cluster +7.3, top +8.8 (A); flat +4.6 at FF
     -
     - 0 (sign-off DRC; cluster 189 of 228 windows over nine runs)
     - cluster 73,989, top 71,352 (A) routed; drop sum 2.24%
   * - 20-revb-g1250, CI
     - every level, revision and the grade's revision B
     - make ci at 9fbb3d7 beside the call, and at bfe9914 alone
     -
     -
     -
     -
     -
     - 37 steps passed in 2,262 s beside the call and in 1,654 s alone;
       all eight DEFs equal to the call's
   * - 21-status-hold, handover test
     - patched RTL and both ECO netlists
     - make eco-bench, eco-bench-handover-before, eco-m1-gatesim
     -
     -
     -
     -
     -
     - 15 runs pass; the handover test fails on the unmended port in all
       four sub-cases, at RTL and on both released netlists
   * - 21-status-hold, call
     - both clusters, the release's ECO tops, both grade tops
     - make signoff from a clean checkout of 39f65cf
     - top +47.9 (m1), +47.2 (revb-m1), +28.2 (grade A and B); flat +25.9,
       +7.5, +23.7
     - 0
     - +9.1, +9.0, +8.8; flat +7.1, +7.0, +8.9 at FF
     -
     - 0 (sign-off DRC; 33 of the ECO's 54 changed windows)
     - ECO 60 nets through 26 spares; grade top 70,931 (A) routed; drop
       sums 2.22% and 2.24%
   * - 21-status-hold, CI
     - every level, revision and the grade's revision B
     - make ci in a clean clone of 39f65cf beside the call
     -
     -
     -
     -
     -
     - 37 steps passed in 1,278 s; all eight DEFs equal to the call's
   * - 21-status-hold, gate level before the mend
     - release 1.3's grade tops, revisions A and B
     - make handoff-revb-g1250 at 0c37316, then make eco-gatesim-before
     -
     -
     -
     -
     -
     - DEFs with release 1.3's sums; the handover test fails in all four
       sub-cases on both (8 of 1,600 checks)
   * - 21-status-hold, CI after the full disk
     - every level, revision and the grade's revision B
     - make ci in clean clones of 64275bb and 656e0f9
     -
     -
     -
     -
     -
     - 37 steps passed in 803 s and 963 s, least 68.5 and 68.7 GB free;
       all eight DEFs equal to the call's
   * - 22-axi-write-rate
     - top, AXI4 port
     - simulation of the RTL at fad8dc4
     -
     -
     -
     -
     -
     - write bursts cost 7 cycles for each two beats, 6 for a last odd beat and 5;
       18n + 2 with some strobes; reads 3.5 a beat
