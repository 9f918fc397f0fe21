CI run through detailed routing
===============================

``bash .ci/run`` on a clean clone of commit 59d5a61, with an empty HOME,
as CI runs it, while a sign-off run of the top used 8 of the 15 cores. All
15 steps passed; the steps in sequence took 33 minutes, and the sign-off
bench and mutant checks ran beside them. Both levels' hand-off DEFs were
byte for byte those of the runs in runs/07-first-routing.rst.

::

   PASS lock (1 s)
   PASS cases (1 s)
   PASS flow-cluster (657 s)
   PASS gate-cluster (32 s)
   PASS flow-top (398 s)
   PASS gate-top (24 s)
   PASS early-cluster (394 s)
   PASS early-top (350 s)
   PASS floorplan-check (53 s)
   PASS vt-share (2 s)
   PASS gatesim (41 s)
   PASS equiv-cluster (37 s)
   PASS equiv-top (17 s)
   PASS bench-cluster (588 s)
   PASS bench-top (1069 s)
   15 passed, 0 failed

flow-cluster and flow-top run each level from synthesis to its hand-off
views, GDS included. The gates found no unmatched constraint, unconstrained
endpoint, illegal placement, unconnected supply shape, unrouted net or
router violation, and no negative slack, at either corner in either mode,
so signoff/pending needs no row for them. bench-cluster and bench-top run
the sign-off command's lock, design, bench, coverage and mutant checks.
