CI run of release 1.0.1
=======================

Run: ``.ci/run`` (``make ci``) in a fresh clone of commit 0a90ea7 with an
empty build folder and an empty ``HOME``, from 06:02 to 06:29. The code of
that commit builds the same layouts as the release commit dd76fb4: the
later commits add the spare checks' CI wiring, the ERROR bit 5 patch and
its ECO trial, which CI does not run, and the stamps' fix below. The run
went beside the revision B sign-off run of runs/13-release-1.0.1.rst, so
each time is longer than on a quiet machine.

Steps that only read a finished level run in the background beside the
next level's flow: the bench, coverage and mutant checks of the sign-off
command at 3 cores each from the start, the cluster's gate, early sign-off
and proof beside the top's flow, and the top's beside revision B's.

.. list-table::
   :header-rows: 1

   * - Step
     - Runs beside
     - Time (s)
     - Result
   * - lock, cases
     -
     - 1, 2
     - pass
   * - test-checks (bad cases of the revision B, spare, scan and reset
       checks)
     - the cluster's flow
     - 9
     - pass
   * - bench-cluster (sign-off: lock, design, bench, coverage, mutants)
     - the flows
     - 605
     - pass
   * - bench-top (the same)
     - the flows
     - 1,195
     - pass
   * - flow-cluster (``make handoff-cluster``)
     -
     - 478
     - pass
   * - gate-cluster (flow gate and its bad case, floorplan and spare
       checks)
     - the top's flow
     - 74
     - pass
   * - early-cluster (early sign-off, 2 cores)
     - the top's flow
     - 753
     - pass
   * - equiv-cluster
     - the top's flow
     - 57
     - pass
   * - flow-top (``make handoff-top``)
     -
     - 507
     - pass
   * - gate-top (flow gate, floorplan, spare and SLVT checks)
     - revision B's ECO
     - 102
     - pass
   * - early-top (2 cores)
     - revision B's ECO
     - 637
     - pass
   * - equiv-top
     - revision B's ECO
     - 25
     - pass
   * - gatesim (scan shift and reset runs of both levels)
     - revision B's ECO
     - 89
     - pass
   * - flow-revb (``make handoff-revb``)
     -
     - 201
     - pass
   * - checks-revb (floorplan, cluster instances, pin order, spares)
     - the last background steps
     - 55
     - pass
   * - equiv-revb
     - the last background steps
     - 28
     - pass

The run took 1,625 s (27 minutes), within the 30 minutes that the
requirements aim at; release 1.0's sequential CI took 2,053 s. The three
flows in a row (1,186 s) and the top's bench, coverage and mutants (1,195
s, beside them) set its length.

The first run of the side-by-side steps, at commit 0891817, failed
``gate-top`` and ``checks-revb`` within a second each. Two make calls
checked the top's synthesis stamp at once and shared its temporary
``.new`` file, so the second ``mv`` found none. Each stamp now writes a
temporary file named with its shell's process number (commit 0a90ea7). An
earlier start at the same commit had also built the cluster's first stage
twice at once, because the flow gate's bad case, which reads the routed
cluster, ran in the background from the start; it now runs after the
cluster's flow.
