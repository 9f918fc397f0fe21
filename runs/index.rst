Runs
====

One row per run that decided something. Timing is setup at SS with 5% OCV
and the SDC's uncertainty; before the clock tree, clocks are ideal. Hold,
overflow of the detailed router and DRC wait for routing.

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
