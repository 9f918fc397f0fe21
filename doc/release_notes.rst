Release notes
=============

Kalimba-VPU is released as the routed layouts of the hardened cluster and
of both revisions of the top, built from the frozen RTL (commit 28c50e9)
and judged by the machine's sign-off command. A release is made by one
``make signoff`` call from a clean checkout with an empty build folder. The
record of each call is in runs/, and every figure below names the call that
made it.

.. list-table::
   :header-rows: 1

   * - Release
     - Content
     - Call
     - Record
   * - 1.4
     - STATUS bit 5 held across an AXI4 hand-over: a second metal-only
       change on the release's ECO tops, the grade's tops laid out again
     - ``make signoff`` at commit 39f65cf with ``SIGNOFF_LEVELS`` naming
       the four tops, from a clean checkout
     - runs/21-status-hold.rst
   * - 1.3
     - revision B at speed grade g1250, the grade cluster's budgets held at
       the top
     - ``make signoff`` at commit 9fbb3d7 with ``SIGNOFF_LEVELS`` naming the
       three grade configurations, in the working checkout
     - runs/20-revb-g1250.rst
   * - 1.2
     - speed grade g1250, the subsystem at 800 ps in the release's outlines
       and pins
     - ``make signoff`` at commit 55df1b7 with ``SIGNOFF_LEVELS`` naming
       both grade levels
     - runs/18-grade-g1250.rst, runs/19-release-1.2.rst
   * - 1.1
     - ERROR bit 5 as a metal-only ECO of both revisions
     - ``make signoff`` at commit b26f8b4
     - runs/16-release-1.1.rst
   * - 1.0.1
     - spare cells at both levels, the router's noise cures on at the top,
       the reset pins at the east edge, shift SDCs clocked in full
     - ``make signoff`` at commit dd76fb4
     - runs/13-release-1.0.1.rst
   * - 1.0
     - both floorplan revisions
     - ``make signoff`` at commit a3205cb, revision B again at commit
       31d3bf7
     - runs/12-release.rst, runs/11-revision-b.rst

Building and checking a release
-------------------------------

``make signoff`` rebuilds the cluster, the top, revision B, both ECO
revisions, both levels of speed grade g1250 and the grade's revision B from
the checkout to GDS, runs the sign-off command on ``kvpu_cluster``,
``kvpu_top``, ``kvpu_top-revb``, ``kvpu_top-m1``, ``kvpu_top-revb-m1``,
``kvpu_cluster-g1250``, ``kvpu_top-g1250`` and ``kvpu_top-revb-g1250`` in
that order, one whole run at a time, and then the project's own checks on
the signed-off netlists.
The own checks are listed below.

* Flat timing across the levels at SS, TT and FF in both modes with the
  insertion caps, for every top (``make flat-timing``).
* The scan shift through every chain and the four-state reset run.
* The port traces of revision B against A (``make trace-compare``) and of
  each ECO against its release (``make eco-trace-compare``).
* The changed layers of each ECO with the DRC windows that were drawn
  (``make eco-layers``).
* The spare-cell check of each layout.
* The patched testbench on each ECO netlist, after its drop and handover
  tests have failed on the released netlist (``make eco-m1-gatesim
  eco-m1-gatesim-revb``).
* Revision B's floorplan, cluster-instance and pin-order checks.
* The drop of both levels added per rail (``make drop-sum``).
* For the grade: synthesis at 800 ps (``make check-synth-g1250``), the
  floorplan, SLVT and spare checks of both levels, the pin check against
  the release's layouts (``make check-grade-pins``), the gate and the proof
  of both levels, flat timing at 800 ps with the reset wires (``make
  flat-timing-g1250``), the scan shift and reset runs (``make
  gatesim-g1250``) and the drop sum (``make drop-sum-g1250``). From
  release 1.3 also the top's share at every cluster pin against the
  cluster's budget (``make check-cluster-shares-g1250``) and the AXI4 and
  link slack that revision A leaves the ECO (``make
  check-revb-margin-g1250``).
* For the grade's revision B (``make checks-revb-g1250
  checks-revb-g1250-signoff``): the floorplan, SLVT, spare, cluster-instance
  and pin-order checks, every pin at the release revision B's place, the
  port traces against the grade's revision A, flat timing, the scan shift
  and reset runs, and the drop sum.

The call passes only when every configuration that it runs gives SIGNOFF
PASS and every own check passes. ``SIGNOFF_LEVELS`` names the
configurations to sign off (all eight by default, about ten hours), as
their file names (``kvpu_top_g1250``). The cluster of each top that it names
is among them, and the release's cluster and top are built in any case,
since the grade's pin check reads them. The sign-off command runs at ``SIGNOFF_CORES`` (8 by default). A
top's run then held up to 37.8 GB of this 47 GB machine with other work
beside it (runs/13-release-1.0.1.rst). The call logs memory and load every
15 s in build/signoff-run/resources.log. ``SIGNOFF_RECORD=1`` writes the
figures to runs/signoff.csv in place of comparing them. ``make handoff``
then writes the hand-off views of the cluster, all four top revisions and
both grade levels, which must all be built first (Integration notes,
Hand-off views).

``make ci`` runs the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the check that the generated cases are
current, both levels at full size from synthesis through detailed routing
to GDS and hand-off views, and the routed levels' gate. The gate fails on
unmatched constraints, unconstrained endpoints, illegal placement,
unconnected supplies, unrouted nets, router violations and negative slack,
unless signoff/pending lists the item. It then runs the revision B ECO with
its own checks, early sign-off on each placed DEF, the floorplan, SLVT and
spare-cell checks on the placed and routed layouts, the gate-level scan
shift and reset runs, and the equivalence proof of the hand-off netlists of
both levels and of revision B. For release 1.1 it also applies the ERROR
bit 5 patch and runs its testbench, its broken copies and its synthesis,
builds the metal-only ECO of both revisions, and runs their spare check,
the patched testbench's drop and lite tests at gate level, the
changed-layer check, the port-trace comparison and the sign-off command's
frozen, equiv and structure checks. From release 1.4 the patched sources
include the STATUS bit 5 hold, the ECO of both revisions carries it, the
handover test runs at gate level beside the drop and lite tests and must
first fail on the unmended port at RTL (``make
eco-bench-handover-before``). For release 1.2 it builds both grade
levels through routing with their gates, early sign-off, floorplan, SLVT,
spare and pin checks and their proofs, and for release 1.3 the grade's
share and margin checks and its revision B with its checks and proof. The
release's chain of layouts and the grade's run side by side, each layout
at 8 threads, and the steps that only read a finished level run in the
background. ``build/ci/times.txt`` lists each step's start and time, and a
step that reads a failed layout is listed as not run.

Other targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make bench``, ``make bench-4state``
     - the testbench in Verilator, and the same in the four-state simulator
   * - ``make model``
     - the Murphi models, outside CI
   * - ``make handoff-cluster``, then ``make handoff-top``
     - each level to ``build/<level>/final``
   * - ``make pictures-final-cluster pictures-final-top
       pictures-floorplan-top doc-pictures``
     - the layout pictures
   * - ``python3 scripts/instance_table.py``
     - instance counts by level and stage
   * - ``scripts/drc_windows.py``
     - the windows that the sign-off DRC runs covered
   * - ``make eco-src eco-bench eco-synth``
     - the patches in eco/ (ERROR bit 5, then the STATUS bit 5 hold)
       applied in order to a copy of the sources, its testbench run and its
       reference netlist synthesized
   * - ``make eco-m1 eco-m1-revb``
     - the metal-only ECO of each revision (both changes), built from its
       routed top
   * - ``make handoff-cluster-g1250``, then ``make handoff-top-g1250``
     - each grade level to ``build/<level>_g1250/final``
   * - ``make cluster-shares-g1250``
     - the top's share of the period at the grade clusters' pins, from
       which their budgets come
   * - ``make port-slack-release``
     - the AXI4 and link slack of both release revisions at revision B's
       budgets, whose difference is what the pin move cost
   * - ``make handoff-revb-g1250``, ``make pictures-routed-revb-g1250``
     - the grade's revision B by ECO, and its picture
   * - ``make test-ci-schedule``
     - the CI schedule replayed with stub tools
   * - ``make groute-top-g1250-nocures noise-cures-report
       LEVEL_RESULTS=...``
     - the grade top's global route with the noise cures off, and the nets
       and cost of the cures by class
   * - ``make compare-sdc-release``
     - the release's written constraints against those of release 1.1

Release 1.4
-----------

Release 1.4 keeps STATUS bit 5 high while an AXI4 address that the port
has taken waits in its input register, so that STATUS does not read zero,
and IRQ_STATUS bit 0 is not set, between two bursts whose second address is
taken no later than the first's last response (Interface specification,
Control registers). The RTL change and its ``handover`` test are the patch
``eco/status_handover.patch``, applied after the ERROR bit 5 patch. The
release's tops of both revisions take it as a second metal-only change on
their ECO layouts (three spares of group ``g5``, ``flow/eco/m2.tcl``), and
the grade's tops were synthesized and laid out again from the patched
sources, with the grade's revision B made again by its ECO. The clusters
and the release's layouts without the ECO are unchanged
(runs/21-status-hold.rst).

One ``make signoff`` call from a clean checkout of commit 39f65cf with an
empty build folder signed off the four changed tops and, as the call does
for every top that it names, both clusters.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kvpu_top-m1``
     - ``kvpu_top-revb-m1``
     - ``kvpu_top-g1250``
     - ``kvpu_top-revb-g1250``
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, hold (clusters by their views)
     - +47.9 ps, +9.1 ps
     - +47.2 ps, +9.0 ps
     - +28.2 ps, +8.8 ps
     - +28.2 ps, +8.8 ps
   * - Flat timing, setup at SS and hold at FF
     - +25.9 ps, +7.1 ps (+4.5 ps in shift)
     - +7.5 ps, +7.0 ps (+4.4 ps in shift)
     - +23.7 ps, +8.9 ps
     - +23.7 ps, +8.9 ps
   * - Static drop of the top, VDD / VSS; sum with the cluster
     - 1.55% / 1.48%; 2.22% / 2.10%
     - 1.55% / 1.48%; 2.22% / 2.10%
     - 1.63% / 1.56%; 2.24% / 2.14%
     - 1.63% / 1.56%; 2.24% / 2.14%
   * - Power, workload at TT
     - 354.17 mW
     - 354.17 mW
     - 373.14 mW
     - 373.14 mW
   * - Change against the layout it starts from
     - metal only: 60 nets on M1 to M7, 26 spares taken of 312; frozen
       check 8 of 8
     - the same
     - new layout from the patched RTL; every pin in place
     - revision B's ECO again: 339 cells added or moved of the 4,000 allowed; frozen check 7 of 7

The two clusters gave SIGNOFF PASS with 28 checks each, with their
release 1.0.1 and 1.3 figures (cluster +16.0 / +8.8 ps, grade cluster
+26.4 / +7.3 ps). Every top is proved equal to the netlist of the patched
RTL, and the handover test passes on each top's netlist in the sign-off
command's gate simulation (``drop_handover``) and fails on each released
netlist of the release (``make eco-m1-gatesim eco-m1-gatesim-revb``) and
on both grade tops of release 1.3, built again from commit 0c37316 (``make
eco-gatesim-before``). The
port traces of the release's ECO tops differ from release 1.0.1's only
where ERROR bit 5 and the hand-overs allow (``make eco-trace-compare``).
The grade's checks passed on the new layouts: every cluster pin within its
budget (least margin 4.8 ps, on the scan chain out of ``u_cluster3``), revision A's margins for the ECO, and
every pin of revision B at the release revision B's place.

Every own check of the call passed: flat timing of each top with
insertion of 248.0, 481.1 and 372.7 ps (release) and 243.9, 509.7 and
372.0 ps (grade) against the caps of 380, 650 and 450 ps, the reset wires,
the scan shift and reset runs, the ECO's changed layers (33 of the 54
changed windows drawn by the call's DRC runs, all clean) and the drop sums.
Revision A of the grade leaves the ECO +79.1, +89.6 and +64.8 ps on the
AXI4 inputs, AXI4 outputs and link inputs. CI passed 37 steps in 1,278 s
in a clean clone of 39f65cf beside the call, and all eight DEFs of the call,
of CI and of the working checkout have the same SHA-256 sums. ``make
handoff`` in the working checkout, on those layouts, wrote all 16 hand-off
SDCs, and each passed its check.

.. image:: images/kvpu_top_eco_m1.png
   :width: 560
   :alt: revision A's metal-only ECO: the changed nets over the spine and the lower clusters

The picture shows the 60 nets whose wiring the metal-only ECO of revision A
changed, over the spine's cells and banks (top) and ``u_cluster2`` and
``u_cluster3`` (bottom), from the ECO's DEF (``make pictures-eco``, the
layout of commit 39f65cf). The long wires along the spine join the control
registers' group at the west end with groups ``g1`` and ``g2`` beside the
dispatcher and the read multiplexer, for ERROR bit 5. The short wires at the
upper left join group ``g5`` with ``burst_active`` and the AXI4 port's
handshake registers, for the STATUS bit 5 hold.

Release 1.3
-----------

Release 1.3 adds revision B at speed grade g1250, made as the release
makes it: the release's ECO applied to the grade's routed revision A top
(Design plan, Revision B at the grade). Before that, the grade's revision A
was laid out again. Its repairs now hold the top's side of every cluster
pin to the cluster's budget, the scan ports' budgets were re-derived so
that a chain between two clusters fits, and the grade cluster was closed to
them. Revision A is built to revision B's budgets, with the slack that the
release's pin move cost kept on the AXI4 paths. The release's five layouts
are unchanged (runs/20-revb-g1250.rst).

One ``make signoff`` call at commit 9fbb3d7 signed off the three grade
configurations. It ran in the working checkout on the layouts built
there; CI's clean clone of the same commit rebuilt all eight DEFs byte for
byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kvpu_cluster-g1250``
     - ``kvpu_top-g1250``
     - ``kvpu_top-revb-g1250``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, hold (worst corner)
     - +26.4 ps, +7.3 ps
     - +44.5 ps, +8.8 ps (clusters by their views)
     - +35.6 ps, +8.8 ps
   * - Flat timing at SS / FF
     -
     - setup +23.7 ps, hold +4.6 ps; ``rst_n`` +673.7 ps, ``rst_lite_n``
       +502.0 ps at SS
     - setup +13.6 ps, hold +3.0 ps; reset wires as A
   * - Insertion at SS (caps 380, 650, 450 ps)
     - 247.4 ps (flat)
     - 518.0 ps (``clk``), 420.9 ps (``clk_lite``)
     - as A
   * - Static drop, VDD / VSS
     - 0.60% / 0.58%
     - 1.63% / 1.56%; sum 2.24% / 2.14%
     - 1.63% / 1.56%; sum 2.24% / 2.14%
   * - Power, workload at TT
     - 66.35 mW
     - 373.29 mW
     - 373.29 mW
   * - Cells, synthesized and routed; SLVT
     - 67,013 and 73,989; 7.8%
     - 43,680 and 71,352; 8.1%
     - 43,680 and 71,280; 7.9%

The top's share of the period at every cluster pin is within the cluster's
budget, the least margin being 6.4 ps on the scan chain out of
``u_cluster3`` (``make check-cluster-shares-g1250``). Revision A leaves the
ECO +68.9, +75.2 and +46.4 ps on the AXI4 inputs, AXI4 outputs and link
inputs at revision B's budgets, against the 9.3, 48.9 and 0.2 ps that the
release's pin move took. The ECO moved the 410 AXI4 pins to the release
revision B's places, took out 393 buffers and routed the moved nets again.
It added 321 cells, moved none and removed 393, against the bound of
4,000 added or moved, with the clock tree and the clusters untouched (the
sign-off command's frozen check). Its port traces equal revision A's.

All own checks of the call passed. CI passed 37 steps in 2,262 s at commit
9fbb3d7 beside the call, and in 1,654 s alone at bfe9914. ``make handoff`` wrote the grade's revision B
into ``kvpu_top_b_g1250`` beside the other views, and all 16 hand-off SDCs
passed their check (Integration notes, Release 1.3).

.. image:: images/kvpu_top_revb_g1250_routed.png
   :width: 560
   :alt: the routed revision B top of the grade, its wires and supply grid, with the AXI4 pins on the west edge

The picture is the routed revision B top of the grade (``make
pictures-routed-revb-g1250``), from release 1.4's layout, which the grade's new
layout run changed.

Release 1.2
-----------

Release 1.2 adds speed grade g1250: release 1.1's function, synthesized
afresh for a ``clk`` period of 800 ps and laid out in the release's fixed
outlines with every pin where revision A has it (Design plan, Speed grade
g1250). The release's layouts, constraints and configurations are
unchanged. Synthesis at the grade's period closed both levels at
placement, so no other physical means was taken (runs/18-grade-g1250.rst).
The cluster's port budgets at 800 ps were derived from the top's share of
the period at the cluster pins, over four layouts. The router's noise cures
stay on at the grade's top.

One ``make signoff`` call from a clean checkout of commit 55df1b7 signed
off both grade levels (runs/19-release-1.2.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kvpu_cluster-g1250``
     - ``kvpu_top-g1250``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, hold (worst corner)
     - +24.8 ps, +5.5 ps
     - +73.9 ps, +6.2 ps (clusters by their views)
   * - Flat timing at SS / FF
     -
     - setup +24.8 ps, hold +8.5 ps; ``rst_n`` +682.3 ps, ``rst_lite_n``
       +457.8 ps at SS
   * - Insertion at SS (caps 380, 650, 450 ps)
     - 246.5 ps (flat)
     - 493.3 ps (``clk``), 411.7 ps (``clk_lite``)
   * - Static drop, VDD / VSS
     - 0.59% / 0.57%
     - 1.64% / 1.56%; sum 2.23% / 2.13%
   * - Power, workload at TT
     - 66.49 mW
     - 373.69 mW
   * - Cells, synthesized and routed; SLVT
     - 67,013 and 73,992; 7.5%
     - 43,680 and 68,448; 7.6%

The own checks of the call all passed: synthesis at 800 ps, the floorplan,
SLVT, spare and pin checks, the flow gates, the proofs, flat timing at SS,
TT and FF in both modes, the scan shift through every chain, the
four-state reset runs and the drop sum. The release's five DEFs built at
commit 55df1b7 are byte-identical to those of release 1.1's commit built on
the same machine. CI passed 32 steps in 3,279 s at commit 91f2890, beside
the call. ``make handoff`` wrote the grade's views beside the release's
(Integration notes, Release 1.2).

.. image:: images/kvpu_top_g1250_routed.png
   :width: 560
   :alt: the routed grade top, its wires and supply grid over the whole die

The picture is the routed grade top, from release 1.2's layout (``make
pictures-final-top-g1250``).

Release 1.1
-----------

Release 1.1 adds ERROR bit 5, which is set when the dispatcher drops an
operation that names no enabled cluster, as a metal-only ECO on release
1.0.1's routed top of each revision. The Interface specification states the
current design, this bit included (section Control registers). The change
to the RTL, the reference model and the testbench is a patch on a copy of
the released sources (``eco/error_drop.patch``), so that make still
rebuilds release 1.0.1 as it was. The ECO rewires 23 of the top's 312
spare cells and adds, removes, moves or resizes no cell. It changes M1 to
M7 and V1 to V6, and leaves the base layers, the supply grid on M8 and M9,
every pin, the clock tree and the clusters as released.

Both ECO revisions were built and signed off in one ``make signoff`` call
from a clean checkout of commit b26f8b4 with an empty build folder
(runs/16-release-1.1.rst). The call rebuilt the cluster, the top and
revision B from the frozen RTL, signed off the cluster again, built both
ECOs and signed them off, then ran the project's own checks. It named its
levels (``SIGNOFF_LEVELS``), so it did not run the sign-off command on
``kvpu_top`` and ``kvpu_top-revb`` again. Their layouts, which the ECOs
start from, came out identical to release 1.0.1's signed-off DEFs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict of the sign-off command
   * - ``kvpu_cluster``
     - **SIGNOFF PASS**, 28 checks passed (this call)
   * - ``kvpu_top``, revision A
     - **SIGNOFF PASS**, 29 checks passed (release 1.0.1's call, same DEF)
   * - ``kvpu_top-revb``, revision B
     - **SIGNOFF PASS**, 30 checks passed (release 1.0.1's call, same DEF)
   * - ``kvpu_top-m1``, revision A with the ECO
     - **SIGNOFF PASS**, 30 checks passed (this call)
   * - ``kvpu_top-revb-m1``, revision B with the ECO
     - **SIGNOFF PASS**, 30 checks passed (this call)

Every figure of the next table comes from that call and the checks run
after it on its layouts (runs/16-release-1.1.rst). The figures of release
1.0.1 beside them come from its own call (runs/13-release-1.0.1.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A with the ECO
     - Revision B with the ECO
   * - metal only: no cell added, removed, moved or resized; base layers,
       clock tree, pins, outline, M8 and M9 kept
     - 0 cells changed, 50 nets rerouted, 23 spares taken; frozen check 8
       of 8; layers M1 to M7 and V1 to V6 changed
     - the same: 0 cells changed, 50 nets rerouted, 23 spares taken;
       frozen check 8 of 8
   * - setup at SS, hold at FF (sign-off, clusters by their views)
     - +47.9 ps (release 1.0.1: +63.1), +9.1 ps
     - +47.2 ps (release 1.0.1: +58.1), +9.0 ps
   * - flat timing across the levels, setup at SS and hold at FF
     - +25.9 ps, +7.1 ps, as in release 1.0.1
     - +7.4 ps, +7.0 ps, as in release 1.0.1
   * - insertion at SS: 380 ps inside a cluster, 650 ps from ``clk`` to any
       register, 450 ps to ``clk_lite`` registers (flat timing)
     - 248.0, 481.1 and 372.7 ps
     - the same
   * - equivalence to the patched RTL, DRC, LVS
     - equivalent; 289 windows clean (23 of the 39 with a change); LVS clean
     - equivalent; 289 windows clean (23 of the 40 with a change); LVS clean
   * - drop per rail, power
     - top 1.55% / 1.48%, sum 2.22% / 2.10%; 354.17 mW
     - top 1.55% / 1.48%, sum 2.22% / 2.10%; 354.17 mW
   * - port traces against release 1.0.1
     - differ only in ERROR bit 5, IRQ_STATUS bit 1 and ``lite_irq``, after
       dropped operations
     - the same
   * - free spares (Design plan, Spare cells)
     - 289 in 18 groups, within 58.0 um; 34 flops on ``clk``, 3 on
       ``clk_lite``
     - the same

Release 1.4 added a second change to the same ECO layouts, and its
section shows their changed nets.

Release 1.0.1
-------------

Release 1.0.1 delivers both floorplan revisions with spare cells for
metal-only changes at both levels, the router's noise cures on at the top,
the reset pins at the spine's east edge, and shift SDCs that an
OpenSTA-based timer clocks in full. Revision B is made from revision A by
an ECO that moves the AXI4 system port to the west edge and tightens its
budgets. Every figure of this section comes from one ``make signoff`` call
from a clean checkout of commit dd76fb4, which rebuilt the cluster, the top
and revision B from the frozen RTL to GDS, ran the sign-off command on
each, one whole run at a time, and then the project's own checks
(runs/13-release-1.0.1.rst). Later commits change documents, records, the
order of CI's steps and the stamps' temporary files, and add the work
toward release 1.1. None of them changes what the release's build makes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict of the sign-off command
   * - ``kvpu_cluster``
     - **SIGNOFF PASS**, 28 checks passed
   * - ``kvpu_top``, revision A
     - **SIGNOFF PASS**, 29 checks passed
   * - ``kvpu_top-revb``, revision B
     - **SIGNOFF PASS**, 30 checks passed

Every own check of that call passed on both revisions. They were the
floorplan, outline, utilization, channel, SLVT and spare-cell checks, flat
timing at SS, TT and FF in both modes with the insertion caps, the scan
shift through every chain, the four-state reset run, revision B's
cluster-instance, pin-order and port-trace checks and its proof against the
RTL, and the drop of both levels added per rail. ``make handoff`` then
wrote the views of both revisions, and all six hand-off SDCs passed their
check with no waiver.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A
     - Revision B
   * - clk 847 ps at SS with 5% OCV and 25.5 ps uncertainty (setup)
     - cluster +16.0 ps; top +63.1 ps; flat +25.9 ps
     - top +58.1 ps (``axi_rready`` at 52%); flat +7.4 ps
   * - hold with 8 ps uncertainty, at SS, TT and FF
     - cluster +8.8 ps at FF; top +9.1 ps at FF; flat +7.1 ps at FF
     - top +9.0 ps at FF; flat +7.0 ps at FF
   * - insertion at every corner: 380 ps inside a cluster, 650 ps from
       ``clk`` to any register, 450 ps to ``clk_lite`` registers
     - SS: 248.0 ps, 481.1 ps and 372.6 ps; TT: 187.0, 361.2 and 280.2 ps;
       FF: 152.3, 294.4 and 228.4 ps (flat timing)
     - as revision A (flat timing: 248.0, 481.1 and 372.6 ps at SS)
   * - AXI4 port budgets: 40% (revision A), 52% (revision B); operation
       link 40%, inputs 50% in revision B; AXI4-Lite 45%
     - met: every port path passed the sign-off slack check
     - met at 52% and 50%
   * - static drop 3% per rail: 1.0% cluster, 2.0% top
     - cluster 0.66% / 0.62%; top 1.55% / 1.48% (VDD / VSS); sum 2.22% /
       2.10%
     - top 1.55% / 1.48%; sum 2.22% / 2.10%
   * - SLVT at most 28% of cells
     - cluster 6.0%, top 6.9%
     - top 6.6%
   * - DRC and LVS (ASAP7: no class beyond a stock block's)
     - clean on every window that ran (runs/13-release-1.0.1.rst, DRC
       coverage); LVS clean
     - clean on every window that ran; LVS clean
   * - ECO: at most 4,000 top cells added or moved, clock tree frozen, no
       cluster touched, netlist equal to the frozen RTL, latencies kept
     -
     - 352 cells added, 0 moved, 393 removed, 0 resized; clock tree,
       ports, logic, outline and all other pins unchanged (frozen check);
       clusters unchanged; equivalent to the RTL; port traces equal to
       revision A's
   * - spare cells for metal-only changes (Design plan, Spare cells)
     - cluster 153 in 9 groups, within 52.4 um of every row point; top 312
       in 18 groups (6 flops on ``clk_lite``), within 58.0 um
     - as revision A (``make check-spares-revb``)
   * - power of the sustained workload, typical corner
     - cluster 63.2 mW; subsystem 354.2 mW
     - subsystem 354.2 mW
   * - 16-bit MACs per lane per cycle at least 1.9
     - 1.970 (``+test=workload``)
     - the same netlist function, proved equal
   * - cluster about 75,000 cells (LANES 4 to 8)
     - 65,708 synthesized at LANES = 5, 72,492 routed and 153 spares
     - the same clusters
   * - top about 30,000 own cells
     - 43,933 synthesized, 69,501 routed and 312 spares
     - 69,460 routed and 312 spares
   * - about 330,000 instances and 40 SRAM macros
     - 359,469 standard cells (4 x 72,492 + 69,501; spares, taps, fill and
       macros apart) and 40 macros
     - 359,428
   * - cluster outline 1.6:1 at 62% starting utilization; channels at most
       10 um; outline within the frozen limits
     - 180.02 x 112.55 um (20,261 um2); top 370.01 x 371.25 um
       (137,365 um2); channels 9.97 um
     - the same outline
   * - testbench, coverage, mutants
     - 11 top runs and 2 cluster runs pass; lines and branches 100% / 100%
       (cluster), 99.9% / 99.7% (top); mutants 100% at both levels
     - the same bench: 99.9% / 99.7% (top), mutants 100%

Release 1.0
-----------

Release 1.0 delivers both floorplan revisions: revision A, and revision B,
made from it by an ECO that moves the AXI4 system port to the west edge and
tightens its budgets. Revision A's figures come from one ``make signoff``
run from a clean checkout of commit a3205cb (runs/12-release.rst), which
rebuilt the cluster, the top and revision B from the frozen RTL to GDS, ran
the sign-off command on each, one whole run at a time, and then the
project's own checks. In that run revision B's sign-off failed on two AXI4
ports left without a buffer, and the script misread the two passes as
failures. Both are mended in commit 31d3bf7, at which revision B was made
again in the same checkout and signed off with its own checks
(runs/11-revision-b.rst). The design was first signed off at both levels of
revision A in this run. The routed layout of that release, whose M7 to M9
grid covers the whole die, is shown in images/kvpu_top_routed.png, before
the spares and the noise cures.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict of the sign-off command
   * - ``kvpu_cluster``
     - **SIGNOFF PASS**, 28 checks passed
   * - ``kvpu_top``, revision A
     - **SIGNOFF PASS**, 29 checks passed
   * - ``kvpu_top-revb``, revision B
     - **SIGNOFF PASS**, 30 checks passed (at 31d3bf7)

Every own check of ``make signoff`` passed on revision A in that run. They
were the floorplan, outline, utilization, channel and SLVT checks, flat
timing at SS, TT and FF in both modes with the insertion caps, the scan
shift through every chain, the four-state reset run and the drop of both
levels added per rail. Revision B's own checks at 31d3bf7 (floorplan, SLVT,
cluster instances, pin order, flat timing, scan shift, reset, port traces
and drop sum) are in runs/11-revision-b.rst.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A
     - Revision B
   * - clk 847 ps at SS with 5% OCV and 25.5 ps uncertainty (setup)
     - cluster +21.9 ps; top +67.5 ps; flat +21.9 ps (inside
       ``u_cluster2``, the cluster's own worst path)
     - top +67.5 ps; flat +21.9 ps
   * - hold with 8 ps uncertainty, at SS, TT and FF
     - cluster +9.4 ps at FF; top +8.5 ps at FF; flat +7.5 ps at FF
     - top +8.5 ps at FF; flat +7.5 ps at FF
   * - insertion at every corner: 380 ps inside a cluster, 650 ps from
       ``clk`` to any register, 450 ps to ``clk_lite`` registers
     - SS: 251.6 ps, 501.1 ps and 382.3 ps; TT: 190.9, 376.9 and 284.9 ps;
       FF: 156.5, 306.9 and 230.1 ps (flat timing)
     - as revision A (flat timing: 251.6, 501.1 and 382.3 ps at SS)
   * - AXI4 port budgets: 40% (revision A), 52% (revision B)
     - met, slack +184.3 ps in and +230.2 ps out at 40%; link +200.4 ps
       in, +167.4 ps out
     - met, slack +80.7 ps in and +113.6 ps out at 52%
   * - operation link: 40%, inputs 50% in revision B; AXI4-Lite 45%
     - met
     - met, link inputs +115.4 ps at 50%, outputs +167.8 ps at 40%
   * - static drop 3% per rail: 1.0% cluster, 2.0% top
     - cluster 0.64% / 0.60%; top 1.54% / 1.47% (VDD / VSS); sum 2.19% /
       2.08%
     - top 1.54% / 1.47%; sum 2.19% / 2.08%
   * - SLVT at most 28% of cells
     - cluster 5.9%, top 3.9%
     - top 3.7%
   * - DRC and LVS (ASAP7: no class beyond a stock block's)
     - clean; the deck ran on 46 of the cluster's 228 windows and 289 of
       the top's 1,444 in these runs; 199 of the cluster's windows in 13
       runs in all
     - clean on 289 of 1,444 windows; LVS clean
   * - ECO: at most 4,000 top cells added or moved, clock tree frozen, no
       cluster touched, netlist equal to the frozen RTL, latencies kept
     -
     - 421 cells added, 0 moved, 393 removed, 0 resized; clock tree,
       ports, logic, outline and all other pins unchanged (frozen check);
       clusters unchanged; equivalent to the RTL; port traces equal to
       revision A's
   * - power of the sustained workload, typical corner
     - cluster 62.7 mW; subsystem 351.8 mW
     - subsystem 351.8 mW
   * - 16-bit MACs per lane per cycle at least 1.9
     - 1.970 (``+test=workload``)
     - the same netlist function, proved equal
   * - cluster about 75,000 cells (LANES 4 to 8)
     - 65,708 synthesized at LANES = 5, 72,385 routed
     - the same clusters
   * - top about 30,000 own cells
     - 43,933 synthesized, 57,300 routed
     - 57,342 routed
   * - about 330,000 instances and 40 SRAM macros
     - 346,840 standard cells (4 x 72,385 + 57,300; taps, fill and macros
       apart) and 40 macros
     - 346,882
   * - cluster outline 1.6:1 at 62% starting utilization; channels at most
       10 um; outline within the frozen limits
     - 180.02 x 112.55 um (20,261 um2), 69.6% routed; top 370.01 x 371.25
       um (137,365 um2); channels 9.97 um
     - the same outline
   * - testbench, coverage, mutants
     - 11 top runs and 2 cluster runs pass; lines and branches 100% / 100%
       (cluster), 99.9% / 99.7% (top); mutants 100% at both levels
     - the same bench: 99.9% / 99.7% (top), mutants 100%

The release left the following open, and release 1.0.1 closed the last
item with one call:

* The cluster's deck covered 199 of its 228 windows in 13 runs and the
  top's 289 of 1,444 in the release run. The rest, mostly over the
  cluster's SRAM banks and across the top, was not checked by the deck
  (runs/12-release.rst, DRC coverage).
* The top's own cells (57,300) stood above the plan's 30,000 and within
  the locked 60,000, and the subsystem's 346,840 cells were 5.1% over the
  specification's about 330,000.
* The make signoff run of revision A (a3205cb) and the ECO and sign-off of
  revision B (31d3bf7) were two calls in one checkout, not one.
