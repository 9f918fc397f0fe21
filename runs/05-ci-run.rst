CI run of commit 593467a
========================

``bash .ci/run`` on a clean clone of commit 593467a, with an empty HOME, as
CI runs it. All 13 steps passed in 23 minutes on 15 cores; the placements
gave the same figures as runs/04-placement.rst.

::

   PASS lock (1 s)
   PASS cases (1 s)
   PASS flow-cluster (163 s)
   PASS flow-top (106 s)
   PASS timing-top (5 s)
   PASS early-cluster (396 s)
   PASS early-top (329 s)
   PASS floorplan-check (12 s)
   PASS vt-share (1 s)
   PASS equiv-cluster (34 s)
   PASS equiv-top (17 s)
   PASS bench-cluster (363 s)
   PASS bench-top (880 s)
   13 passed, 0 failed

Lines of the sign-off command's reports (``build/signoff/*/``):

::

   kvpu_cluster, --only lock,design,bench,mutants
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 360 s
   figures: bench_cycles=4117 bench_macs_per_lane_cycle=1.97 bench_bank_accesses_per_cycle=2.41
   SIGNOFF PARTIAL kvpu_cluster (not signed off)

   kvpu_top, --only lock,design,bench,mutants
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 876 s
   SIGNOFF PARTIAL kvpu_top (not signed off)

   kvpu_cluster, --early on the placed DEF
   PASS  placement    2 of 2 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 394 s
   PASS  constrained  19 of 19 items passed, 394 s
   PASS  sdc          20 of 20 items passed, 395 s
   figures: timed_endpoints=39590 exceptions=4 excepted_endpoints=0

   kvpu_top, --early on the placed DEF, with the cluster's placement views
   PASS  placement    2 of 2 items passed, 23 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  constrained  19 of 19 items passed, 327 s
   PASS  sdc          20 of 20 items passed, 328 s
   figures: timed_endpoints=63966 exceptions=8 excepted_endpoints=16 max_delays_ns=10.847

The mutant checks caught 30 of 30 mutants and 20 of 20 in control logic at
both levels, with the cluster-level bench counted at the cluster. The
clone had no locked limits beside it, so its lock check was not
applicable there; in the working tree ``signoff lock`` passes. Coverage
(99.9% of lines and 99.6% of branches, top level) was measured in a run of
its own (``--only coverage,mutants``) on commit 94a7b48 and is not part of
CI before RTL freeze. The equivalence proofs of both placed netlists ended
EQUIVALENT (exit 0). Not run: gate-level simulation, the netlist checks,
timing with extracted parasitics, and every layout check after placement.
