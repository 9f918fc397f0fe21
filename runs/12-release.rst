Release 1.0: make signoff from a clean checkout
===============================================

Run: ``SIGNOFF_RECORD=1 SIGNOFF_CORES=14 make signoff`` in a fresh clone of
commit a3205cb with an empty build folder, outside CI, in one call
(2 hours 20 minutes, with revision B's sign-off run stopped after 21 minutes). It built the cluster, the top and
revision B to GDS at 8 threads and seed 1, ran the sign-off command on
``kvpu_cluster``, ``kvpu_top`` and ``kvpu_top-revb`` in that order, one
whole run at a time, and then the project's own checks on the signed-off
netlists and parasitics. ``SIGNOFF_RECORD=1`` had each sign-off run write
its figures to runs/signoff.csv, which is committed from this run, so its
``record`` check reads N/A here and compares in every later run.

A first call of the same run on commit 709ed93 was stopped after the
cluster had passed: the top's bump feed points in signoff/kvpu_top.bumps.toml
were still those of the 7.2 um M9 grid, and ``make bump-sources-check``
failed on them, as it should. Commit a3205cb holds the feed points of the
6.0 um grid.

Verdicts
--------

The script's own summary, with the sign-off command's last line for each
configuration::

   PASS flow-cluster (337 s)
   PASS floorplan-cluster (18 s)
   PASS gate-cluster (22 s)
   FAIL signoff-kvpu_cluster: SIGNOFF PASS kvpu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (1775 s)
   PASS flow-top (368 s)
   PASS floorplan-top (17 s)
   PASS gate-top (22 s)
   PASS bump-sources (2 s)
   FAIL signoff-kvpu_top: SIGNOFF PASS kvpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (3950 s)
   PASS flow-revb (147 s)
   PASS checks-revb (27 s)
   PASS equiv-revb (19 s)
   FAIL signoff-kvpu_top_revb: PASS  gatesim      22 of 22 items passed, 596 s (1285 s)
   PASS flat-timing (122 s)
   PASS flat-timing-revb (116 s)
   PASS gatesim (36 s)
   PASS gatesim-revb (27 s)
   PASS latency-revb (98 s)
   FAIL drop-sum (1 s), see build/signoff-run/drop-sum.log
   not signed off

Both levels of revision A passed the whole sign-off run. The script marked
those two passes as failures, since it compared the whole last line with
``SIGNOFF PASS`` where the command adds the design's name and its counts; it
now reads the line's first words (commit 31d3bf7). Revision B's run failed
``electrical`` on two AXI4 ports without a buffer and was stopped once that
was known, so its line above is the last item it printed and the revision B
rows of ``flat-timing-revb`` and ``drop-sum`` have no valid input. Revision
B was made again with the mended ECO at 31d3bf7, in the same checkout, and
signed off with its own checks (runs/11-revision-b.rst):

::

   PASS flow-revb (133 s)
   PASS checks-revb (26 s)
   PASS equiv-revb (19 s)
   SIGNOFF PASS kvpu_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record (3888 s)
   PASS flat-timing-revb (131 s)
   PASS gatesim-revb (32 s)
   PASS latency-revb (122 s)
   PASS drop-sum (3 s)

Cluster
-------

The cluster's layout is that of commit ab543f2 rebuilt, with the same DEF
(the cluster's scripts did not change), and its run gave the figures of its
first whole run again (runs/08-first-signoff.rst)::

   PASS  gatesim      22 of 22 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  mutants      2 of 2 items passed, 1646 s
   PASS  power        3 of 3 items passed, 1898 s
   PASS  ir           2 of 2 items passed, 2034 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS kvpu_cluster: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Setup +21.9 ps at SS (``g_lane[2].u_lane/e1_mac_narrow[4]`` to
``u_mac/e2_sum[58]``), hold +9.4 ps at FF, mean clock arrival 225.0 ps at
SS with 24.2 ps of skew, drop 0.64% on VDD and 0.60% on VSS, 62.7 mW, lines
and branches 100%, mutants 100%. The new goal on the die area passes at
20,261 um2 against 20,262.

Top, revision A
---------------

The top now has the grid of runs/10-top-drop-and-buffers.rst, no noise
cures and the AXI4 pins in the fabric's order::

   PASS  slack        42 of 42 items passed, 447 s
   PASS  gatesim      22 of 22 items passed, 555 s
   PASS  power        3 of 3 items passed, 1195 s
   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  clocks       13 of 13 items passed, 1862 s
   PASS  routing      5 of 5 items passed, 1863 s
   PASS  ir           2 of 2 items passed, 1931 s
           note: static, with ideal supplies: VDD at the 872 points of power.sources; VSS at the 856 points of power.sources
   PASS  lvs          7 of 7 items passed, 2024 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 289 of the die's 1444 windows; --seed draws others
           note: 498031 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kvpu_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run of runs/08 (ab543f2)
     - This run
   * - Setup at SS, func (clusters by their views)
     - +53.6 ps
     - +67.5 ps (``u_dispatch/link_read_pointer[0]`` to
       ``g_cluster[1].credits[3]``)
   * - Hold at FF
     - +8.9 ps
     - +8.5 ps
   * - Drop, VDD / VSS
     - 2.12% / 1.94% (open)
     - 1.54% / 1.47%
   * - Own cells, routed
     - 69,535
     - 57,300
   * - Power, workload at TT
     - 352.2 mW
     - 351.8 mW
   * - Wire length, vias
     -
     - 923,690 um, 698,085
   * - Mean clock arrival at SS, port-register skew
     -
     - 458.1 ps, 12.0 ps (``clk``); 1.8 ps (``clk_lite``)
   * - Lines, branches, mutants
     - 99.9%, 99.7%, 100%
     - 99.9%, 99.7%, 100%

Revision B
----------

See runs/11-revision-b.rst for the ECO, its checks and its sign-off run.

Own checks
----------

Revision A, in this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, outline, utilization and channels on the routed layouts
       (``make check-final-cluster check-final-top``)
     - pass: cluster 69.6% of the core, top 39.4%, channels 9.97 um, pins
       on their edges, chains balanced
   * - SLVT share
     - cluster 5.9% of 72,385 cells, top 3.9% of 57,300
   * - Flat timing, SS, TT and FF in both modes, insertion caps
     - pass (below)
   * - Scan shift through every chain (``scan-shift-cluster``,
       ``scan-shift-top``)
     - pass: 8 chains of 9,606 flops in the cluster; 8 chains of 53,441
       flops through the top and the four clusters
   * - Four-state reset run (``reset-x-cluster``, ``reset-x-top``)
     - pass: every control output known in the 8 cycles after the release
   * - Drop of both levels added per rail (``make drop-sum``)
     - VDD 0.642% + 1.543% = 2.19%, VSS 0.604% + 1.472% = 2.08%, against 3%
   * - Port traces of revision A against revision B (``make
       trace-compare``, tests ``axi`` and ``lite`` at gate level)
     - 0 differences (revision B of a3205cb; repeated at 31d3bf7)

Each own check first failed on its bad case in tests/cases/ in the same
step.

Flat timing
-----------

``make flat-timing`` on the sign-off runs' netlists and SPEF files, the
four clusters read at their instance paths, at SS, TT and FF in both
modes:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Insertion: inside a cluster / ``clk`` to any register / ``clk_lite``
   * - SS, func
     - +21.9 ps
     - +16.0 ps
     - 251.6 / 501.1 / 382.3 ps
   * - TT, func
     - +184.6 ps
     - +15.6 ps
     - 190.9 / 376.9 / 284.9 ps
   * - FF, func
     - +243.4 ps
     - +7.5 ps
     - 156.5 / 306.9 / 230.1 ps
   * - SS, TT, FF, shift
     - +4,872.8 ps or more
     - +8.5 ps or more
     - as func
   * - Limits
     - 0
     - 0
     - 380 / 650 / 450 ps

The flat worst setup path runs inside ``u_cluster2``, from
``g_lane[2].u_lane/e1_mac_narrow[4]`` to ``u_mac/e2_sum[58]``, the MAC's
E1 to E2 stage. It is the cluster's own worst path, at the same +21.9 ps as
in the cluster's sign-off run. The +13.1 ps that the README gave until now
came from flat timing on the flow's hand-off SPEF (runs/07-first-routing.rst),
whose extraction reads this path 8.8 ps slower than the sign-off command's;
on the sign-off parasitics the two agree. The path starts and ends inside
one cluster, so neither the cluster's boundary model nor the clock arrival
at its pin enters it, and neither level's constraints needs to carry a
difference. The top's +67.5 ps is the worst of its own paths, timed with the
clusters as their Liberty views.

The flat worst hold is +7.5 ps at FF, from ``lite_wdata[4]`` to
``u_lite_regs/w_port_data[4]``, against +8.5 ps in the top's run. The flat
session's mean clock arrival, from which the port budgets count, includes
the clusters' registers, and the top's run counts only its own, which moves
the input delays by about a picosecond.

DRC coverage
------------

``scripts/drc_windows.py`` places each window that a DRC run cut and
lists the union by level. The cluster's windows come from its whole
sign-off run and twelve runs of the DRC check alone with seeds 1 to 12
(``signoff run signoff/kvpu_cluster.toml --only drc --seed N``, each with
its own ``--out``), on the cluster layout of this release, built from the
same DEF. The top's come from the release run alone; a seeded run of the
top's DRC (seed 1) was started at low priority beside the sign-off runs and
had not finished when this record was written.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows of 10 um
     - Covered
     - Judged violations
   * - ``kvpu_cluster``
     - 228 (19 x 12)
     - 199 (87.3%), 13 runs
     - 0
   * - ``kvpu_top``
     - 1,444 (38 x 38)
     - 289 (20.0%), 1 run
     - 0

The command draws windows with a weight that grows with the signal wires in
them, so the 29 cluster windows never drawn lie mostly in columns 7 to 13,
over the four local banks, whose SRAMs are black boxes with few wires over
them: row 0, columns 7, 8, 10, 13 and 16; row 1, columns 10 and 13; row 2,
columns 9 to 12; row 3, columns 9 to 11 and 13; row 4, columns 10, 13 and
17; row 5, columns 10 and 13; row 6, columns 10, 11 and 13; row 7, columns
7 to 9; row 8, columns 10 and 13; row 11, column 0 (column 0 and row 0 at
the lower left, windows of 9.47 by 9.38 um). No window that ran showed a
judged violation; the markers of the rules that stock blocks break too
were not judged. The top's 1,155 other windows and the cluster's 29 are
unchecked by the deck.

What was not run
----------------

The sign-off DRC deck ran on 46 of the cluster's 228 windows and 289 of the
top's 1,444 in these runs, as the command samples them. Further runs of the
DRC check alone with other seeds covered more of the cluster (DRC
coverage, below). Only the functional and shift modes are timed; capture
at speed is not. ``make handoff`` was run afterwards (runs/11-revision-b.rst, Hand-off).
