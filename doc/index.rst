Kalimba-VPU
===========

Kalimba-VPU is a vector imaging DSP subsystem for a camera and printer SoC.
Four hardened clusters each issue one decoded operation per cycle to five
lanes (``LANES`` = 5) with their own register files, three-input ALUs,
multiply-accumulate units and enable stacks, and each cluster has 8 KB of
banked local memory.
The top level adds 32 KB of shared memory behind a five-master crossbar, an
AXI4 system port and AXI4-Lite control registers. The design targets
1.18 GHz in ASAP7 at SS, 0.63 V and 100 C, and is delivered in two floorplan
revisions that differ in the side of the AXI4 port.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Interface specification <interface.html>`_
     - ports, operation format, lane behaviour, shared memory, control
       registers, resets and contention outcomes
   * - `Design plan <plan.html>`_
     - units, pipeline, floorplan of both levels, clock plan, timing
       budgets, power plan and revision B
   * - `Integration notes <integration.html>`_
     - clock and reset hookup, AXI4 pin order of both revisions, bump
       array for the IR analysis, scan hookup and hand-off views
   * - `Release notes <release_notes.html>`_
     - what each release delivers, its sign-off call and verdicts, and its
       figures against the targets
   * - `Plan review <design_review.html>`_
     - the plan's review, with each failing case, its fix and the run that
       covers it
