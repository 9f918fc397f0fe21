STATUS bit 5 across an AXI4 hand-over
=====================================

Release 1.4 mends STATUS bit 5, which fell to zero for one cycle when the
AXI4 port took an address at the edge that handed over the last response
of the burst before, so that IRQ_STATUS bit 0 was set and ``lite_irq`` rose
in the middle of a master's traffic. The RTL change goes into every
delivered top: as a second metal-only change on the release's ECO layouts,
and by a new layout of the grade's tops. All layout runs were made on this
machine at 8 threads.

The fault
---------

``kvpu_axi_port`` registers AWVALID/AWREADY and ARVALID/ARREADY at its pins
and pushes a taken address into its queue in the next cycle (``aw_push``,
``ar_push``). ``burst_active`` was registered from the queue counts, the
burst state, the order count and RVALID/BVALID, but not from the push. With
the last response handed over at edge t and the next address taken at the
same edge, nothing showed the taken address between t and t+1, so
``burst_active`` was low for one cycle, STATUS 5:0 read zero from t+2 and
the idle event set IRQ_STATUS bit 0 at t+3. The same hole opens when a
cluster's last busy cycle meets an address handshake. The operation link
already counted its own push (``op_waiting``), and no other status or
event term reads a port input register before its queue.

The mend ORs ``aw_push`` and ``ar_push`` into ``burst_active``. It is the
RTL hunk of ``eco/status_handover.patch``, which make applies after the
ERROR bit 5 patch to the same copy of the released sources.

The test
--------

``+test=handover`` (case generator and testbench hunks of the same patch)
makes the case for R and for B, each against a new AR and a new AW. Each
sub-case holds the first one-beat burst's response, clears IRQ_STATUS bit
0, then hands the response over at the edge that takes the second burst's
address. A handshake monitor must see both transfers at that edge, or the
sub-case fails. The bench then reads IRQ_STATUS (bit 0 must be clear) and
STATUS (bit 5 must be set) while the second response is held, checks that
``lite_irq`` stayed low until the second response, and that the idle
interrupt follows it within 8 edges, so a design that never raises it
fails too. The sign-off command's bench takes twelve runs at most, and the
patched sources already had twelve, so its design descriptions run
``drop_handover`` (the drop script, then the handover script) in place of
``drop``. The project's bench runs all three.

Gate level, patched testbench, one seed, no cell delays (``make
eco-m1-gatesim``; edges of revision A, revision B the same):

========== ============ ================= ======================= =========================
Sub-case   Hand-over t  Second response   ``lite_irq``, released  ``lite_irq``, ECO
========== ============ ================= ======================= =========================
R with AR  210          242               215 (t+5)               247
R with AW  308          342               313                     347
B with AR  406          438               411                     443
B with AW  504          538               509                     543
========== ============ ================= ======================= =========================

On each released netlist every sub-case fails its two window checks (8 of
1,600), and the IRQ_STATUS read before the second response returns
0x00000001. At RTL, ``make eco-bench-handover-before`` runs the test with
the released port and passes only when every sub-case fails by an early
idle interrupt alone; given the mended port it fails, as it must. ``make
eco-bench`` passes all 15 runs, and the released testbench on the patched
RTL still fails only ``lite`` (``make eco-bench-release``).

The grade's tops of release 1.3 were built again after the call, from
commit 0c37316 (the last before this work) in a worktree with a build
folder of its own (``make handoff-revb-g1250`` and the targets before it,
in CI's order). Their DEFs have release 1.3's SHA-256 sums
(``kvpu_top_g1250`` 8523f5232853ff20, revision B 3d7949b714dc8c1b;
runs/20-revb-g1250.rst). ``make eco-gatesim-before`` ran the handover test
of the patched testbench at gate level on each, with the grade cluster's
netlist, and passed on both: every sub-case fails the same two window
checks as on the release's netlists (8 of 1,600, ``lite_irq`` at t+5 on
edges 215, 313, 411 and 509, IRQ_STATUS 0x00000001 before the second
response), and nothing else fails. The target fails when a netlist is
missing and when it is given the mended grade top of release 1.4
(``the handover test passed``), and passes on the release's revision A
without the ECO. With the sign-off command's gate simulation of all four
release 1.4 tops, the test is thus seen to fail before and pass after the
mend on every delivered top.

Metal-only change of the release's tops
---------------------------------------

``flow/eco/m2.tcl`` runs on the database that ``flow/eco/m1.tcl`` leaves,
in a session of its own, with the same refusal of any cell change. It
wires three spares of group ``g5`` (centre 30.8, 185.5 um), beside
``burst_active`` and the AW registers, 60 um from the AR registers:

* an OAI22 on the QN of the four handshake registers gives ``aw_push`` or
  ``ar_push``;
* an AOI21 gates that with the core reset, as the registers' own inputs
  are, and ORs the old ``burst_active`` input;
* an inverter drives the flop's D.

The log reads ``eco: 11 spare pins and 1 logic pins moved, 10 nets
changed`` and the router's check 0 violations on both revisions. The spare
check counts 26 spares taken by both scripts and 286 free, in 18 groups
within 58.0 um (``make check-spares-m1``). ``make eco-layers`` finds 60
nets changed on M1 to M7 against the released top, in 54 of the 1,444
windows, with M8, M9, V7, V8 and the supply nets held. The worst slew
stays 297.6 ps of 320 ps, on a spare of the first change
(``spare_lite_aoi22_0/A1``).

The grade laid out again
------------------------

The grade's tops are built from the patched sources, so the mend took them
through synthesis, layout and revision B's ECO again; the clusters' inputs
did not change and their DEFs kept their sums. Every check of the grade
passed on the new layouts: floorplan, spares, pins against the release's,
all 1,528 cluster pins within their budgets, revision A's margins for the
ECO (AXI4 in +79.1 ps against 9.3, out +89.6 against 48.9, link +64.8
against 0.2), revision B's checks, and both proofs against the patched
RTL. The least cluster-pin margin is 4.8 ps, on ``scan_out[1]`` of
``u_cluster3`` (6.4 ps at release 1.3). Revision B's ECO logged 156 cells
added, none moved or resized and 393 removed. No ECO script became unneeded: the release's tops keep both
metal-only changes, and the grade's own scripts are those of release 1.3.

Port traces
-----------

``scripts/eco_trace_compare.py`` allows, beside the ERROR bit 5 kinds, the
differences of a hand-over: an edge with a last R beat or a B and an AR or
AW is a hand-over t, after which a STATUS read whose data is taken at t+3
may differ in bit 5 (set on the ECO side), an IRQ_STATUS read may differ in
bit 0 (set on the released side) from t+3, and ``lite_irq`` may be high on
the released side from t+4, each until a W1C clear of bit 0 taken after it
has been answered, or a core reset. Its bad case holds 15 new runs; with
the allowance removed its allowed run failed with 7 differences. With the
handover test added, both revisions compare 7 runs each with 0 differences
not allowed (4 hand-overs, IRQ_STATUS bit 0 4, ``lite_irq`` 4).

Weaknesses found by reasoning and left open: no test reads STATUS in the
one-cycle dip, so the STATUS bit 5 allowance was only exercised on the bad
case's traces; and the mend also raises bit 5 one edge earlier from an idle
port and closes the hole where a cluster's last busy cycle meets an
address, differences that the comparison does not allow and that no
present test makes.

The sign-off call
-----------------

``SIGNOFF_LEVELS="kvpu_top_m1 kvpu_top_revb_m1 kvpu_top_g1250
kvpu_top_revb_g1250" SIGNOFF_CORES=12 SIGNOFF_RECORD=1 make signoff`` ran
in a clean clone of commit 39f65cf with an empty build folder, from 23:47
to 03:05, and added both clusters as it does for every top it names. All
38 steps passed and the call ended "signed off"; its peak memory was 34.8
GB::

    PASS signoff-kvpu_cluster (1326 s)
    PASS signoff-kvpu_top_m1 (1856 s)
    PASS signoff-kvpu_top_revb_m1 (1696 s)
    PASS signoff-kvpu_cluster_g1250 (698 s)
    PASS signoff-kvpu_top_g1250 (1607 s)
    PASS signoff-kvpu_top_revb_g1250 (1630 s)
    PASS flat-timing-m1 (53 s)
    PASS layers-m1 (133 s)
    PASS ports-m1 (239 s)
    signed off

=================== ========= ============ ========== ============= =============== ==========
Level               Verdict   Setup / hold Power      Drop VDD/VSS  Flat setup/hold Cells
=================== ========= ============ ========== ============= =============== ==========
kvpu_cluster        PASS, 28  +16.0 / +8.8 63.15 mW   0.66 / 0.62%
kvpu_top-m1         PASS, 30  +47.9 / +9.1 354.17 mW  1.55 / 1.48%  +25.9 / +7.1    43,656 syn.
kvpu_top-revb-m1    PASS, 30  +47.2 / +9.0 354.17 mW  1.55 / 1.48%  +7.5 / +7.0     43,656 syn.
kvpu_cluster-g1250  PASS, 28  +26.4 / +7.3 66.35 mW   0.60 / 0.58%                  67,013 syn.
kvpu_top-g1250      PASS, 29  +28.2 / +8.8 373.14 mW  1.63 / 1.56%  +23.7 / +8.9    43,255 syn.
kvpu_top-revb-g1250 PASS, 30  +28.2 / +8.8 373.14 mW  1.63 / 1.56%  +23.7 / +8.9    339 added
=================== ========= ============ ========== ============= =============== ==========

Setup is at SS and hold at FF in ps, the tops' with the clusters by their
views. Flat hold in shift mode is +4.5 and +4.4 ps on the release's tops.
Before and after the change:

========================== ================== ==================
Figure                     Release 1.3        Release 1.4
========================== ================== ==================
``kvpu_top-m1`` setup      +47.9 ps (1.1)     +47.9 ps
``kvpu_top-m1`` wire       942,057 um (1.1)   942,309 um
``kvpu_top-g1250`` setup   +44.5 ps           +28.2 ps
``kvpu_top-g1250`` cells   71,352 routed      70,931 routed
grade least share margin   6.4 ps             4.8 ps
grade flat setup / hold    +23.7 / +4.6 ps    +23.7 / +8.9 ps
========================== ================== ==================

The grade top's sign-off setup fell by 16.3 ps with the new layout, which
was not examined further, since every limit, budget and margin check
passed. The call's DRC drew 33 of the 54 windows that the
metal-only ECO changed in each revision, all clean; the other 21 had the
router's rule check only. The noise-cure estimate was not run on the new
grade layouts.

Coupling estimate
-----------------

The router prints its coupling estimate in the grade top's global route
(``5_1_grt.log`` of ``kvpu_top_g1250`` in the working build, whose DEF has
the call's SHA-256 sum). Read after the call, its last count finds 225 pins
among the blocks with edges that switching neighbours may slow past
71.3 ps, the worst at the top port ``lite_rdata[13]`` with 189.8 ps
(release 1.2's layout: 198 pins, 181.0 ps at the same port). The estimate
names only its worst pin, so no figure for the cluster inputs alone comes
from it. Revision B's ECO prints an estimate in its hold repair session
with another threshold (254 pins past 113.2 ps, the worst at
``lite_bvalid`` with 222.0 ps), which is not comparable with the flow's.
Crosstalk stays unanalyzed; this is read from the logs and holds no limit.

CI
--

``make ci`` in a clean clone of 39f65cf, beside the call, passed 37 of 37
steps in 1,278 s. Its eight DEFs have the same SHA-256 sums as the working
build's:

=============================== ==================================
DEF                             SHA-256, first 16 digits
=============================== ==================================
``kvpu_cluster``                e7366a88e6153481 (as release 1.2)
``kvpu_top``, revision A        dd1422e78fc34268 (as release 1.2)
``kvpu_top``, revision B        501d4924d0104e3a (as release 1.2)
``kvpu_top_m1``                 9aa61304b20f11f1
``kvpu_top_revb_m1``            3b5f91bb0febca18
``kvpu_cluster_g1250``          cd2c08d196ed5e6d (as release 1.3)
``kvpu_top_g1250``              f923c9548e373b98
``kvpu_top_revb_g1250``         58138caa74052775
=============================== ==================================

The first submission of this work, at 7b3a643, failed in the project's CI
after 655 s: the machine's disk was full (``No space left on device`` in
both chains), since this work's build folders (the call's, CI's and the
working build's, about 100 GB) were still on it. They were removed, and CI
now reads the build folder's free disk first and stops at once below 30 GB,
with the reason (a whole run leaves about 23 GB). The resources log now
records the free disk every 15 s and CI prints the least. ``make
test-ci-schedule`` gained the case of a short disk, where no step may
start. ``make ci`` in a clean clone of 64275bb then passed 37 of 37 steps
in 803 s, with 68.5 GB free at the least (91 GB at the start), and its
eight DEFs again had the sums above; in a clean clone of 656e0f9 it passed
37 of 37 in 963 s, 68.7 GB free at the least, the same eight sums.

``make test-ci-schedule`` failed at the start of this work on its passing
run: the grade's revision B checks ran the bad cases of the gate
simulations again after the release's gate simulations had started. CI now
skips them there, since its test-checks step runs them first, and the
schedule test passes.
