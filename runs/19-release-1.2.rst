Release 1.2
===========

Release 1.2 adds speed grade g1250, the subsystem at 800 ps in the
release's outlines and pins (runs/18-grade-g1250.rst). This record holds
the sign-off call of both grade levels, the check that the release's
layouts are unchanged, the CI runs and the hand-off.

The make signoff call
---------------------

Run: ``SIGNOFF_LEVELS="kvpu_cluster_g1250 kvpu_top_g1250" SIGNOFF_RECORD=1
make signoff`` in a fresh clone of commit 55df1b7 with an empty build
folder, from 15:24 to 18:27 (3 hours 4 minutes), at 8 cores for the
sign-off command and 8 threads for layout, with two CI runs beside it. It
built the release's cluster and top, the patched sources and cases, both
grade levels from synthesis at 800 ps to GDS, ran the grade's own checks
and the sign-off command on both grade levels, one whole run at a time,
then the flat timing, gate-level and drop checks on the signed-off
netlists. The grade layouts that it built have the same DEF sums as the
fourth layouts of runs/18-grade-g1250.rst. Its memory peaked at 27.4 GB.

The script's summary::

   levels: kvpu_cluster_g1250 kvpu_top_g1250
   PASS flow-cluster (595 s)
   PASS flow-top (453 s)
   PASS eco-sources-g1250 (1 s)
   PASS flow-cluster-g1250 (496 s)
   PASS checks-cluster-g1250 (96 s)
   PASS signoff-kvpu_cluster_g1250 (2371 s)
   PASS flow-top-g1250 (424 s)
   PASS checks-top-g1250 (139 s)
   PASS signoff-kvpu_top_g1250 (6286 s)
   PASS flat-timing-g1250 (122 s)
   PASS gatesim-g1250 (38 s)
   PASS drop-sum-g1250 (1 s)
   PASS gatesim (2 s)
   memory: peak 27422 MB in use at 18:13:45 (resources.log)
   signed off

The verdicts::

   SIGNOFF PASS kvpu_cluster-g1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvpu_top-g1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that the sign-off command recorded (runs/signoff.csv):

=============================== ==================== ====================
Figure                          kvpu_cluster-g1250   kvpu_top-g1250
=============================== ==================== ====================
period                          0.800 ns             0.800 ns
setup slack (worst corner)      +24.8 ps             +73.9 ps
hold slack (worst corner)       +5.5 ps              +6.2 ps
power, workload at TT           66.49 mW             373.69 mW
static drop                     0.59% (VDD)          1.64% (VDD)
clock latency, skew             228.6 ps, 24.5 ps    443.7 ps, 78.8 ps
synthesized cells               67,013               43,680
placed cells                    73,992               68,448
all levels' cells                                    311,666
die area                        20,260.6 um2         137,365 um2
MACs per lane per cycle         1.97                 1.97
=============================== ==================== ====================

The top's slack counts the clusters by their views. The cluster's worst
hold is the path from ``scan_in[4]`` with its zero input hold delay; the
next is +8.7 ps, inside a lane. The top's power counts each cluster with
the 66.49 mW of its own run.

Own checks of the call:

* Flat timing on the sign-off parasitics (``make flat-timing-g1250
  GRADE_FLAT_SIGNOFF=1``), func mode:

  ====== ========= ========= ============ ================ ==========================
  Corner Setup     Hold      ``rst_n``    ``rst_lite_n``   Insertion (block, clk, lite)
  ====== ========= ========= ============ ================ ==========================
  SS     +24.8 ps  +22.8 ps  +682.3 ps    +457.8 ps        246.5, 493.3, 411.7 ps
  TT     +150.8 ps +15.6 ps  +722.4 ps    +566.0 ps        186.4, 369.0, 308.4 ps
  FF     +214.1 ps +8.5 ps   +741.2 ps    +626.7 ps        152.5, 299.7, 249.8 ps
  ====== ========= ========= ============ ================ ==========================

  Shift mode passed at every corner, its worst hold +4.4 ps at FF on
  ``op_data[39]``. The worst setup path at SS runs inside ``u_cluster1``'s
  MAC (``e1_mac_narrow[0]`` to ``e2_carry[23]``).
* Scan shift through every chain: 8 chains and 9,624 flops in the cluster,
  8 chains and 53,562 flops at the top, all bits compared. Four-state reset
  runs: 40 and 104 control samples known after reset release.
* Drop of both levels added per rail (limit 3%):

  ====== ======== ======== ========
  Rail   Cluster  Top      Sum
  ====== ======== ======== ========
  VDD    0.59%    1.64%    2.23%
  VSS    0.57%    1.56%    2.13%
  ====== ======== ======== ========

* Synthesis at 800 ps, the floorplan checks on the placed and routed
  layouts, SLVT 7.5% (cluster) and 7.6% (top), the spare checks (153 spares
  in 9 groups within 52.41 um; 329 in 19 groups within 58.02 um), the pin
  check (426 cluster and 671 top pins as in the release), the flow gates
  and the proofs of both routed netlists, all passed.

The call's top flow left 198 pins among the blocks whose edges the
router's coupling estimate finds slowed past 71.3 ps, the worst at the
``lite_rdata[13]`` port at 181.0 ps. The cluster's input budgets allow
90 ps for such an edge (half of 170 ps, the worst of the first layout), and
the top's timing leaves at least 112.4 ps of slack at every cluster input
(``make cluster-shares-g1250`` on the same layout, runs/18-grade-g1250.rst).

The sign-off DRC drew 46 of the cluster's 228 windows and 289 of the top's
1,444, with no judged violation (``scripts/drc_windows.py``). The other
windows were checked only by the router's rule check.

The release's layouts
---------------------

The release's five DEFs were built twice on this machine: from a clean
clone of commit a7ea7a6 (release 1.1's last commit, before any of this
release's changes), and from commit 55df1b7 (the cluster and the top in the
sign-off call, revision B and both ECO revisions in the first CI run of the
same commit). Their SHA-256 sums are equal:

=============================== ==================================================================
DEF                             SHA-256 at a7ea7a6 and at 55df1b7
=============================== ==================================================================
``kvpu_cluster``                e7366a88e615348110e9ef787df73ffc0187880dc8277ecd2f9f6fa442146f02
``kvpu_top``, revision A        dd1422e78fc342688738b143dd9092e2bc370f2745d5be32e61271bb2e2ccbd8
``kvpu_top``, revision B        501d4924d0104e3a6463f023ae3eeab393a8de9b183a5205f4bbc815d0bce176
``kvpu_top_m1``                 3a39a3fd6dfbd51d426bf99e5c5e7cd007148d24c004883569e1e695cea7707b
``kvpu_top_revb_m1``            ab95b2ca8f31e61afe99e28d60e51817ad97295ac35ce12e7d43ed668162bd27
=============================== ==================================================================

The sums of release 1.1's own call were taken on another machine and were
not recorded, so the comparison is with release 1.1's commit built here,
not with the files that its sign-off read. The release's written
constraints are also unchanged (``make compare-sdc-release``,
runs/18-grade-g1250.rst). The release's configurations were not signed
off again in this release.

CI
--

``.ci/run`` was run four times on clean clones with an empty ``HOME``, the
first three beside the sign-off call and the last alone.

=========== ============ ======= ============================================
Commit      Whole run    Steps   Result
=========== ============ ======= ============================================
55df1b7     2,799 s      32      31 passed; ``gate-top`` failed
91f2890     3,105 s      32      31 passed; ``bench-top`` failed
91f2890     3,279 s      32      32 passed
3bd152c     2,517 s      32      32 passed, alone
=========== ============ ======= ============================================

The first failure was the project's. The release's ``gate-top`` step runs
``make check-floorplan``, which also named the grade's levels, so it built
the grade cluster in the background while the grade's own flow step built
the same stages. The hold session of one of them stopped with a bus error
on a database that the other was writing. The grade's levels were taken
out of ``make check-floorplan`` (commit 91f2890), and the grade's own steps
check their floorplans.

The second failure was the sign-off command's mutant check on the release
top, whose RTL and testbench have not changed since release 1.0. With no
mutant on, ``+test=alu`` failed 14 of 12,787 checks on the RTL as the
command had read it::

   BENCH FAIL read 0x00004000 beat 39 of 40: RLAST 0 (cycle 516, test alu)
   SUMMARY test alu: 12787 checks, 14 failed, 346 operations, 4181 cycles

The same check then ran three more times in the same checkout, at 3 and 1
cores. Each time its instrumented netlist (``mutants/mutated.v``) had the
same MD5 sum, fff1d342a3a5465c00517a531d633cc4, and the base run passed.
The failing run's netlist had another sum, 4bf422aaf7b36fff1a8c2c8e5b5bdfe0,
and differs from the others in 140,104 lines of its diff. The command thus
built two different netlists from the same RTL, and the bench failed on one
of them. This is a fault of the sign-off command, not of the design. It is
not listed in signoff/pending, because the locked pending list holds no
such row, and it stays open: any CI run may meet it again. The third run
is the result of the same commit.

Hand-off
--------

After the call, the same clone built revision B and both ECO revisions
(``make handoff-revb eco-synth eco-m1 eco-m1-revb``), whose DEFs again
matched the sums above, and ran ``make handoff``. It wrote the cluster, the
four top revisions and both grade levels. Every hand-off SDC passed its
check in a fresh timer session on the hand-off netlist, after the check
had failed its four bad cases::

   kvpu_cluster/kvpu_cluster_func.sdc: HANDOFF SDC PASS
   kvpu_cluster/kvpu_cluster_shift.sdc: HANDOFF SDC PASS
   kvpu_cluster_g1250/kvpu_cluster_func.sdc: HANDOFF SDC PASS
   kvpu_cluster_g1250/kvpu_cluster_shift.sdc: HANDOFF SDC PASS
   kvpu_top_a/kvpu_top_func.sdc: HANDOFF SDC PASS
   kvpu_top_a/kvpu_top_shift.sdc: HANDOFF SDC PASS
   kvpu_top_b/kvpu_top_func.sdc: HANDOFF SDC PASS
   kvpu_top_b/kvpu_top_shift.sdc: HANDOFF SDC PASS
   kvpu_top_a_m1/kvpu_top_func.sdc: HANDOFF SDC PASS
   kvpu_top_a_m1/kvpu_top_shift.sdc: HANDOFF SDC PASS
   kvpu_top_b_m1/kvpu_top_func.sdc: HANDOFF SDC PASS
   kvpu_top_b_m1/kvpu_top_shift.sdc: HANDOFF SDC PASS
   kvpu_top_g1250/kvpu_top_func.sdc: HANDOFF SDC PASS
   kvpu_top_g1250/kvpu_top_shift.sdc: HANDOFF SDC PASS

Both grade folders pass ``sha256sum -c MANIFEST.txt``.

Not run
-------

The release's configurations were not signed off again. Crosstalk and
glitches were not analyzed. The typical-only SRAM views make every timing,
power and drop figure that touches the banks an estimate. The sign-off DRC
covered a fifth of each grade level's windows.
