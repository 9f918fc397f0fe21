Revision B at grade g1250
=========================

Release 1.3 delivers revision B at the grade, made as the release makes it:
the release's ECO applied to the grade's routed revision A top, with the
grade's clusters (Design plan, Revision B at the grade). Before the grade's
revision A was laid out again, the grade cluster's budgets were made to
hold at the top, because the ECO cannot touch the clusters. All layout runs
were made on this machine at 8 threads.

Cluster budgets held at the top
-------------------------------

At release 1.2 the grade top took more of the period at four cluster pin
groups than the cluster's budgets left it. ``make cluster-shares-g1250``,
run on release 1.2's layout at the start of this work and read against
release 1.2's budgets, shows the two groups that the plan's review named
and the two scan groups as well:

=================== ========== ============= ================
Group               Budget     Top's share   Short by
=================== ========== ============= ================
smem_rsp_ready out  70%        71.7%         13.8 ps
status_error out    50%        61.5%         92.2 ps
scan_in in          50%        59.9%         78.8 ps
scan_out out        50%        69.1%         153.1 ps
=================== ========== ============= ================

The cause was in the top's flow. Its repairs timed each path through a
cluster pin with the cluster view's own delay, which is well inside the
cluster's budget, so the repair stopped as soon as the whole path met the
period and the top's part grew into whatever the cluster left. Widening a
budget after each layout only moved the point where it stopped.

The fix holds the top's side in its own flow. In each stage of the grade
top that repairs (global placement, placement repair, the tree, global
route), ``flow/kvpu_top/cluster_budgets.tcl`` replaces every clocked arc of
the four cluster instances (1,536 of them; 39 unread ``op_data`` inputs
have none) with the delay that the cluster's budget leaves it, read from
the cluster's hand-off SDC, with an 8 ps margin. The scan groups could not
be held at 50% and 50% by any layout, because a chain wire between two
clusters then has only the uncertainty to cross the die, so their budgets
were re-derived to 72% in and 66% out. That leaves a chain wire about
300 ps beyond what both clusters use. The cluster was laid out again to
them and met them (flow gate +15.7 ps at SS in func).

A first layout with the hold in place also had ``smem_rsp_ready`` and
``status_error`` widened to 76% and 66%. It kept them at 64.1% and 34.5%,
so they went back to 70% and 50%, and the cluster and top were laid out
once more. ``make check-cluster-shares-g1250`` on that final top, after the
check had failed on release 1.2's shares (``make test-cluster-shares``)::

   group                         pins   share  budget margin_ps  worst pin
   op_data (input)                356   46.4%   65.0%     148.9  u_cluster3/op_data[15]
   op_ready (output)                4   61.1%   72.0%      87.1  u_cluster1/op_ready
   scan_in (input)                 32   48.2%   72.0%     190.3  u_cluster2/scan_in[4]
   scan_out (output)               32   65.2%   66.0%       6.4  u_cluster3/scan_out[3]
   smem_req_ready (input)           4   33.2%   53.0%     158.4  u_cluster2/smem_req_ready
   smem_rsp_data (input)          512   49.6%   69.0%     155.0  u_cluster2/smem_rsp_data[37]
   smem_rsp_ready (output)          4   62.2%   70.0%      62.6  u_cluster0/smem_rsp_ready
   status_error (output)            4   31.9%   50.0%     145.0  u_cluster0/status_error
   PASS cluster_shares: every one of 1528 pins within its budget

The other eight groups (``op_valid``, ``rst_n``, ``smem_req_*``,
``smem_rsp_valid``, ``status_busy``) keep 93 to 312 ps. The scan chain out
of ``u_cluster3`` keeps 6.4 ps, the least of any group, on the routed
top's extracted parasitics.

Revision A at revision B's budgets
----------------------------------

The release's two revisions show what its pin move cost. ``make
port-slack-release`` times both at revision B's budgets on their own
parasitics:

============ ============ ============ =======
Class        Revision A   Revision B   Cost
============ ============ ============ =======
AXI4 in      +66.5 ps     +57.2 ps     9.3 ps
AXI4 out     +75.5 ps     +26.6 ps     48.9 ps
link in      +70.4 ps     +70.2 ps     0.2 ps
============ ============ ============ =======

The grade's revision A of release 1.2, laid out at 40%, had -10.1 ps on
the AXI4 inputs (``axi_rready`` into the read skid buffer) and -5.7 ps on
the outputs at revision B's budgets. The grade's layout SDC now builds
revision A at 52% and 50%, with 10 ps more on the AXI4 inputs and 50 ps
more on the outputs. The port registers already stand in the AXI4 region
at the spine's west end, and the repair took SLVT where it needed it (8.1%
of the top's cells, against 7.6% in release 1.2). ``make
check-revb-margin-g1250`` on the routed top, after failing on release
1.2's:

============ ================== ================== =========
Class        Release 1.2        Release 1.3        Margin
============ ================== ================== =========
AXI4 in      -10.1 ps           +68.9 ps           9.3 ps
AXI4 out     -5.7 ps            +75.2 ps           48.9 ps
link in      +9.1 ps            +46.4 ps           0.2 ps
============ ================== ================== =========

The ECO
-------

``make handoff-revb-g1250`` runs the release's ECO stage (``flow/eco/revb.tcl``,
``setup.tcl`` and ``hold.tcl``, one set of scripts for both) on the grade's
routed top. It moved the 410 AXI4 pins to the west edge from y = 116.940 to
254.364 um, each at the place that the release's revision B has it, took
out the 393 buffers that carried the AXI4 nets from the north edge, gave
one port a buffer, and routed 591 nets again. The worst paths by class,
after the move on placement estimates and after repair on the ECO's
extraction:

============ ======================== ========================
Class        After the pin move       After repair
============ ======================== ========================
AXI4 in      +56.5 ps                 +44.0 ps
AXI4 out     -37.8 ps (17 of 146)     +32.9 ps
link         +5.9 ps                  +45.7 ps
other        +36.8 ps                 +35.4 ps
============ ======================== ========================

The failing outputs after the move were the read data and write response
bits whose new pins lie farthest from the port registers
(``axi_rdata[34]``, ``axi_bid[1]``), and the move's own repair of the moved
nets mended them. The routed database met setup without the setup stage
changing anything, and the hold stage buffered 245 nets in func mode
(-21.1 ps to +9.6 ps on the ECO's estimates). The sign-off command's frozen
check counts 321 cells added, none moved or resized and 393 removed, so 321
against the bound of 4,000, with the clock tree, the clusters, the outline
and every other pin as in revision A.

The sign-off call
-----------------

One ``make signoff`` call at commit 9fbb3d7, with ``SIGNOFF_LEVELS`` naming
``kvpu_cluster_g1250``, ``kvpu_top_g1250`` and ``kvpu_top_revb_g1250``, ran
from 22:02 to 01:29 at ``SIGNOFF_CORES=10``, with ``SIGNOFF_RECORD=1``. It
ran in the working checkout, on the layouts built there during this work,
and found every stage current. It was not run from a clean checkout: three
levels from an empty build folder take about five hours, which did not fit.
CI's clean clone of the same commit, run beside the call, rebuilt all eight
layouts with the same SHA-256 sums (below). All 22 steps passed::

   SIGNOFF PASS kvpu_cluster-g1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvpu_top-g1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS kvpu_top-revb-g1250: 30 passed; not applicable: antenna, rebuilt, faults, record
   memory: peak 34618 MB in use at 22:18:50 (resources.log)
   signed off

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kvpu_cluster-g1250``
     - ``kvpu_top-g1250``
     - ``kvpu_top-revb-g1250``
   * - Setup at SS, hold (worst corner)
     - +26.4 ps, +7.3 ps
     - +44.5 ps, +8.8 ps
     - +35.6 ps, +8.8 ps
   * - Flat setup at SS, hold at FF
     -
     - +23.7 ps, +4.6 ps
     - +13.6 ps, +3.0 ps
   * - Reset wires at SS (``rst_n``, ``rst_lite_n``)
     -
     - +673.7 ps, +502.0 ps
     - +673.7 ps, +502.0 ps
   * - Insertion at SS: cluster, ``clk``, ``clk_lite``
     - 247.4 ps
     - 518.0 ps, 420.9 ps
     - 518.0 ps, 420.9 ps
   * - Drop VDD / VSS, and summed with the cluster
     - 0.60% / 0.58%
     - 1.63% / 1.56%; 2.24% / 2.14%
     - 1.63% / 1.56%; 2.24% / 2.14%
   * - Power at TT
     - 66.35 mW
     - 373.29 mW
     - 373.29 mW
   * - Cells routed; SLVT
     - 73,989; 7.8%
     - 71,352; 8.1%
     - 71,280; 7.9%

The own checks of the call were: the grade cluster's floorplan, spare,
gate and proof; the grade top's floorplan, SLVT, spare, pin, share and
margin checks, gate and proof; flat timing, gate simulations and drop sum
of the grade top; and for revision B its floorplan, SLVT, spare,
cluster-instance, pin-order and pin-place checks, its proof against the
patched RTL, flat timing at SS, TT and FF in both modes, the scan shift
through 8 chains and the four-state reset run, the port traces against
revision A (2 runs, 0 differences) and the drop sum. The flat insertion
of ``clk`` rose from 493.3 to 518.0 ps against release 1.2, still under the
650 ps cap, and ``clk_lite`` from 411.7 to 420.9 ps of 450 ps.

Release layouts
---------------

The layout SDC, the cluster SDCs and the ECO script changed, so every
release layout was built again. The release's five DEFs have release
1.2's SHA-256 sums (runs/19-release-1.2.rst), both in this session's
working build and in CI's clean clone of 9fbb3d7. The grade's three DEFs
also match between the two builds:

=============================== ==================================
DEF                             SHA-256, first 16 digits
=============================== ==================================
``kvpu_cluster``                e7366a88e6153481 (as release 1.2)
``kvpu_top``, revision A        dd1422e78fc34268 (as release 1.2)
``kvpu_top``, revision B        501d4924d0104e3a (as release 1.2)
``kvpu_top_m1``                 3a39a3fd6dfbd51d (as release 1.2)
``kvpu_top_revb_m1``            ab95b2ca8f31e61a (as release 1.2)
``kvpu_cluster_g1250``          cd2c08d196ed5e6d
``kvpu_top_g1250``              8523f5232853ff20
``kvpu_top_revb_g1250``         3d7949b714dc8c1b
=============================== ==================================

CI
--

CI ran its level flows one after the other at release 1.2: 2,517 s alone
at 3bd152c. The chains are now side by side: the release's (cluster, top,
revision B, metal-only ECOs) and the grade's (cluster, top, revision B),
each layout at 8 threads, with the checks of a finished level in the
background. A step that reads a failed layout is listed as not run, and
``build/ci/times.txt`` gives each step's start and time. ``make
test-ci-schedule`` replays the schedule with stub tools and fails on an
order or overlap fault (``tests/cases/ci_schedule_bad``).

The times of release 1.2's run come from its kept logs (each foreground
step's log time less the previous one's, each background step's own
status). Those of release 1.3 are from ``build/ci/times.txt`` of a run at
9fbb3d7 beside the sign-off call's first hour, and of a run alone at
bfe9914 after the call, in a clean clone with an empty build folder:

====================== ============= ============= ==============
Step                   1.2, alone    1.3, beside   1.3, alone
                       3bd152c (s)   9fbb3d7 (s)   bfe9914 (s)
====================== ============= ============= ==============
flow-cluster           366           512           407
flow-top               387           685           446
flow-revb              150           286           210
flow-m1                182           187           175
flow-cluster-g1250     406           567           457
flow-top-g1250         502           758           456
handoff-revb-g1250     (new)         260           215
bench-top              1,044         1,440         1,057
ports-m1 (A and B)     851           579 and 588   400 and 403
whole run              2,517         2,262         1,654
steps                  32            37            37
====================== ============= ============= ==============

Alone, CI now takes 1,654 s (27.6 minutes), 863 s less than at release
1.2 with one layout more, and under its 30-minute aim. With the other
chain beside it, each layout took between 9% less and 15% more than at
release 1.2, and revision B's ECO 40% more. The grade chain ended last, at
1,654 s with the revision B checks, the release chain at 1,644 s, and
``bench-top`` (1,057 s) ran beside both. Beside the sign-off call the same
steps took 40 to 90% longer.

The mutant check's netlist
--------------------------

At release 1.2 the sign-off command's mutant check once built an
instrumented netlist of the release top (MD5 4bf422aa...) that differed
from the usual one (fff1d342...) in 140,104 diff lines, and its base run
failed (``+test=alu``, RLAST 0 at beat 39 of 40). That netlist was not on
disk any more: the CI folder that held it was emptied by the next run. So
it was neither proved against the RTL nor against the passing netlist.

The check was run twice more under the load of a sign-off call, keeping
its folder: once alone beside the call's first part
(``build/signoff/kvpu_top.bench-load1``) and once as CI's ``bench-top``
beside the second call. Both built the usual netlist
(fff1d342a3a5465c00517a531d633cc4) and passed, base run and mutants. The
fault was not reproduced, so its cause is not settled. What is known
points away from the design: the read path's last flag comes from
registers that are reset (``order_count``, the pointers) or written before
they are read, and the four-state reset runs of both top revisions show no
unknown control output after reset. The item stays open as a fault of the
command that could not be reproduced.

DRC coverage of the grade cluster
---------------------------------

The sign-off command's DRC draws 46 of the grade cluster's 228 windows in a
run. Beside the call, its DRC check alone ran eight times more on the final
grade cluster, with seeds 1 to 8 (``signoff run
signoff/kvpu_cluster_g1250.toml --only drc --seed N -j 2``, each with its
own ``--out``, two at a time at low priority). Every run passed with no
judged violation. ``scripts/drc_windows.py`` on the call's run and the
first six seeds gave 166 windows, and with seeds 7 and 8::

   kvpu_cluster-g1250: die 180.016 x 112.549 um, 19 columns x 12 rows of 9.47 x 9.38 um
     covered 189 of 228 windows (82.9%)
     judged violations, all runs: 0

That is more than the 158 of the release's cluster (release 1.0.1). The
39 other windows had only the router's rule check. The tops' coverage stays as
recorded at release 1.2 (289 of 1,444 windows a run).

