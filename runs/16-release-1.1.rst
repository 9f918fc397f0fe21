Release 1.1: ERROR bit 5 as a metal-only ECO of both revisions
===============================================================

Release 1.1 adds ERROR bit 5, set two cycles after the dispatcher drops an
operation that names no enabled cluster, to release 1.0.1's routed top of
each revision. The change is ``eco/error_drop.patch`` on a copy of the
released RTL, model, testbench and specification. Its synthesized netlist
is the reference for the proofs, and the layout change is made only by
rewiring spare cells that the base already holds (``make eco-m1
eco-m1-revb``, ``flow/eco/m1.tcl``). Both ECO revisions were built and
signed off in one ``make signoff`` call from a clean checkout of commit
b26f8b4 (The make signoff call, below).

The ECO stage
-------------

The stage reads the released routed database of a revision, checks that
every spare it takes is still on its ties, moves 65 spare pins and two
pins of existing logic, destroys the wires of the touched nets and routes
them again on M2 to M7, below the supply grid. No cell is added, removed,
moved or resized; the stage stops if one is, or if a net changes that it
did not list. Revision B's ECO moved no spare, and every net that the
change joins stands in revision B under the same name, so one script
serves both revisions; the proof of each ECO against the patched netlist
shows that the names carry the same functions. The spares are
those of runs/15-metal-eco-trial.rst (Spares taken), which gives each one's
cell, place and distance to the logic that it joins: 23 cells, of which
two are flops on ``clk`` in group ``g1`` (the drop register and ERROR bit
5) and three are flops on ``clk_lite`` in the control registers' group
(the clear path's port, hold and core-side bits).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Spare pins and logic pins moved
     - 65 and 2
     - 65 and 2
   * - Nets routed again by the stage
     - 47
     - 47
   * - Router violations after the ECO route
     - 0 (detailed route in 6.4 s)
     - 0 (8.7 s)
   * - Nets whose wiring changed (``make eco-layers``)
     - 50, of which 18 new
     - 50, of which 18 new
   * - 10 um windows with a change
     - 39 of 1,444
     - 40 of 1,444

On revision B the stage's own summary line reads as below, and the
router's rule check after the ECO route reported 0 violations (the
router's line is in tools/logs/release-1.1-eco-route.txt)::

   eco: 65 spare pins and 2 logic pins moved, 47 nets changed

Layers changed
--------------

``make eco-layers`` compares each ECO's DEF with its released DEF, net by
net and layer by layer, and fails on any change to M8, M9, V7, V8 or a
supply net. It failed first on tests/cases/eco_layers_bad as it must. The
counts are wire pieces and vias of the 50 changed nets. M1 changes only in
the landing pads of the V1 vias on the cells' pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets, A
     - Removed / added, A
     - Nets, B
     - Removed / added, B
   * - M1, V1
     - 47
     - 76 / 94
     - 47
     - 76 / 94
   * - M2
     - 49
     - 325 / 612
     - 49
     - 320 / 587
   * - V2
     - 48
     - 144 / 328
     - 48
     - 141 / 313
   * - M3
     - 48
     - 188 / 488
     - 48
     - 185 / 480
   * - V3, M4
     - 30, 31
     - 48 / 184, 56 / 273
     - 31, 31
     - 47 / 185, 53 / 267
   * - V4, M5
     - 22, 22
     - 16 / 103, 21 / 240
     - 21, 21
     - 15 / 100, 18 / 251
   * - V5, M6
     - 18, 18
     - 5 / 74, 3 / 96
     - 17, 18
     - 4 / 79, 4 / 97
   * - V6, M7
     - 9, 9
     - 0 / 39, 0 / 21
     - 10, 10
     - 1 / 38, 1 / 21
   * - V7, M8, V8, M9, supply nets
     - 0
     - unchanged
     - 0
     - unchanged

So the ECO touches the masks of M1 to M7 and V1 to V6. M7 and V6 change
where the new wire leaves the ``lite_wdata[5]`` pin over ``u_cluster0``
and where long new wires cross the spine.

Sign-off of the ECO revisions
-----------------------------

``kvpu_top-m1`` and ``kvpu_top-revb-m1`` hold the top's locked limits
(revision B's budgets for revision B). Their design description
(``designs/kvpu_top_eco.json``) names the patched copy of the sources that
make builds in build/eco/src, with its cases and the new drop run, and
their reference netlist is the patched RTL's synthesis. Their ``[frozen]``
table starts from the revision's release 1.0.1 top and keeps the base
layers, the clock tree, the ports, the pins, their order and the outline,
with M8 and M9 held. The figures before are those of release 1.0.1's call
(runs/13-release-1.0.1.rst), on the same DEFs as this call's revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, release 1.0.1
     - A, ECO
     - B, release 1.0.1
     - B, ECO
   * - Verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0; 50 nets rerouted; 8 of 8 kept
     -
     - 0, 0, 0, 0; 50 nets rerouted; 8 of 8 kept
   * - Setup, func, SS / TT / FF (ps)
     - +63.1 / +199.3 / +255.4
     - +47.9 / +199.3 / +255.4
     - +58.1 / +144.9 / +192.2
     - +47.2 / +144.9 / +192.3
   * - Hold, func, SS / TT / FF (ps)
     - +27.1 / +16.4 / +9.1
     - +27.1 / +16.4 / +9.1
     - +27.1 / +16.4 / +9.0
     - +27.1 / +16.4 / +9.0
   * - Setup, shift, SS / TT / FF (ns)
     - 4.850 / 4.952 / 5.006
     - 4.850 / 4.944 / 4.993
     - 4.850 / 4.951 / 5.006
     - 4.850 / 4.943 / 4.992
   * - Worst slew and load
     -
     - 298 ps of 320 (``spare_lite_aoi22_0/A1``); 10.1 fF of 23.0
       (``spare_g1_aoi21_0/Y``)
     -
     - 298 ps of 320 (``spare_lite_aoi22_0/A1``); 9.1 fF of 23.0 (``spare_g1_aoi21_0/Y``)
   * - Sign-off DRC: windows, judged violations
     - 289, 0
     - 289, 0
     - 289, 0
     - 289, 0
   * - LVS
     - clean
     - clean
     - clean
     - clean
   * - Drop, VDD / VSS
     - 1.55% / 1.48%
     - 1.55% / 1.48%
     - 1.55% / 1.48%
     - 1.55% / 1.48%
   * - Power, workload at TT
     - 354.17 mW
     - 354.17 mW
     - 354.17 mW
     - 354.17 mW
   * - Wire length
     - 940,754 um
     - 942,057 um
     - 926,514 um
     - 927,817 um

Revision A's worst setup path moves from the crossbar's credits to the
dispatcher's link counter (``u_dispatch/link_read_pointer[0]`` to
``link_count[1]``), 15.2 ps worse, because the ECO's gates load the head's
mask-bit inverter and the accept term, which spares cannot buffer further.
Revision B's worst path moves the same way, from ``axi_rready`` at its
52% budget to the same link counter, 10.9 ps worse. No other corner or mode
moves by more than 13.2 ps (shift setup at FF). The worst slew, on the
clear path's 110 um wire into the control registers' group, uses 93% of the
limit. The new registers' hold at FF is +10.5 ps (drop register) and
+55.6 ps (ERROR bit 5), from runs/15-metal-eco-trial.rst.

DRC of the changed windows
--------------------------

The sign-off DRC deck draws 289 of the top's 1,444 windows of 10 um in
each run. ``make eco-layers`` with the call's DRC windows lists which
windows with a change it drew. On revision A it drew 23 of the 39 windows
with a change, and found no violation there; the 16 others were checked by
the router's own rule check of the ECO route only:

::

   windows with a change that the DRC runs drew: 23 of 39
   windows with a change and no DRC run:
       row 17: columns 16
       row 16: columns 16
       row 14: columns 14
       row 13: columns 7-9, 14, 17
       row 12: columns 7-9, 13, 15, 19
       row  9: columns 19
       row  0: columns 19

On revision B it drew 23 of the 40 windows with a change, again with no
violation; the 17 others are those of revision A and row 15, column 16.

Port traces
-----------

``make eco-trace-compare`` runs the patched testbench, with
``+irq_wait_full``, on each ECO netlist and on its revision's release 1.0.1
netlist, with the routed clusters and without cell delays, one seed, and
records every port handshake, level change and reset edge. The tests are
``axi`` (no dropped operation), ``lite``, ``drop`` and the three reset
tests. The released netlist must fail the patched ``lite`` and ``drop``
tests, and the ECO netlist must pass all six.

The comparison follows CTRL's enable bits from the Lite writes and the
resets, and takes an operation as dropped when its mask names no cluster
enabled at any CTRL value possible over its first three edges. Each drop
opens a window for ERROR bit 5 and IRQ_STATUS bit 1 from three edges after
it, closed by an answered W1C clear of the bit or by a core reset reaching
the registers. Only three kinds of difference are allowed, each on the ECO
side alone and inside a window: an ERROR read that differs in bit 5 only,
an IRQ_STATUS read that differs in bit 1 only, and a stretch of
``lite_irq`` high. The read's address comes from the read-address
handshake paired with each response. Every other channel (the operation
link, every AXI4 channel, Lite AW, W, B and AR, the timing and response of
Lite R, ``lite_phase`` and both resets) must match edge for edge. The check
failed first on the eleven runs of tests/cases/eco_trace_bad, each with its
reason named. ``+irq_wait_full`` keeps the drop test's stimulus at fixed
times: without it the test waits for ``lite_irq``, which the released
netlist never raises, and every channel after the first drop differs.

The comparison after the call, on the call's netlists (``make
eco-trace-compare``):

.. list-table::
   :header-rows: 1

   * - Run
     - Dropped operations
     - ERROR bit 5 reads
     - IRQ_STATUS bit 1 reads
     - ``lite_irq`` stretches
     - Not allowed
   * - ``axi``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``lite``
     - 2
     - 1
     - 0
     - 0
     - 0
   * - ``drop``
     - 52
     - 28
     - 2
     - 9
     - 0
   * - ``reset_core``, ``reset_lite``
     - 2, 1
     - 0
     - 0
     - 0
     - 0
   * - ``reset_both``
     - 1
     - 0
     - 0
     - 1
     - 0

The figures are the same on both revisions. The last line of each::

   PASS eco_trace_compare: 6 runs; allowed ERROR bit 5 29, IRQ_STATUS bit 1 2, lite_irq 10; not allowed 0; 0 faults

The comparison's windows are fixed latencies that the A traces needed
(the interrupt from four edges after the drop, two edges after a clear's
response); one edge either way fails. A drop that waits in the link queue
behind busy clusters, or a W1C cut short by ``rst_lite_n`` after it acted,
is modelled loosely, and none occurred. Only one seed was run, without
cell delays.

CI run
------

``.ci/run`` on a clean clone of commit 224921a, with an empty home folder,
beside this call's sign-off of ``kvpu_cluster`` and ``kvpu_top-m1``::

   PASS flow-cluster (421 s)
   PASS flow-top (342 s)
   PASS flow-revb (137 s)
   PASS flow-m1 (145 s)
   PASS eco-sources (544 s)
   PASS checks-m1 (187 s)
   PASS layers-m1 (35 s)
   PASS ports-m1 (515 s)
   PASS frozen-m1 (243 s)
   PASS frozen-m1-revb (247 s)
   whole run: 1562 s
   24 passed, 0 failed

The make signoff call
---------------------

Run: ``SIGNOFF_LEVELS="kvpu_cluster kvpu_top_m1 kvpu_top_revb_m1"
SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit b26f8b4 with an
empty build folder, started at 08:09 and ended at 12:25 (4 hours 16
minutes), at 8 cores for the sign-off command and 8 threads for layout. It
built the cluster, the top and revision B to GDS from the frozen RTL, built
the patched sources, their netlist and the ECO of each revision, ran the
sign-off command on ``kvpu_cluster``, ``kvpu_top-m1`` and
``kvpu_top-revb-m1``, one whole run at a time, and then the project's own
checks. The call left out the sign-off runs of ``kvpu_top`` and
``kvpu_top-revb``, which release 1.0.1's call made; the DEFs of the cluster,
the top and revision B that this call built have the same SHA-256 sums as
the DEFs that release 1.0.1's sign-off read (the inputs of its reports).
The ECO stage at commit b26f8b4 wrote the same ECO DEFs as in the working
tree where ``make eco-layers``, ``make eco-trace-compare`` and ``make
handoff`` were run after the call. The patched testbench gained
``+irq_wait_full`` after commit b26f8b4; without the plusarg it runs as
before, and only the trace runs use it.

The script's summary::

   levels: kvpu_cluster kvpu_top_m1 kvpu_top_revb_m1
   PASS flow-cluster (369 s)
   PASS floorplan-cluster (15 s)
   PASS spares-cluster (13 s)
   PASS gate-cluster (18 s)
   PASS signoff-kvpu_cluster (1926 s)
   PASS flow-top (375 s)
   PASS flow-revb (144 s)
   PASS eco-sources (208 s)
   PASS flow-m1 (86 s)
   PASS checks-m1 (357 s)
   PASS gatesim-m1 (27 s)
   PASS signoff-kvpu_top_m1 (5285 s)
   PASS flow-m1-revb (84 s)
   PASS checks-m1-revb (421 s)
   PASS gatesim-m1-revb (29 s)
   PASS signoff-kvpu_top_revb_m1 (5223 s)
   PASS flat-timing-m1 (107 s)
   PASS flat-timing-m1-revb (85 s)
   PASS gatesim (32 s)
   PASS drop-sum (1 s)
   memory: peak 29463 MB in use at 11:03:42 (resources.log)
   signed off

Each configuration's last lines::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvpu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 5268 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvpu_top-m1: 30 passed; not applicable: antenna, rebuilt, faults, record

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvpu_top-revb-m1: 30 passed; not applicable: antenna, rebuilt, faults, record

runs/signoff.csv gains the figures of both ECO configurations from this
call; the cluster's came out as release 1.0.1 recorded them.

The own checks of the call, on the ECO revisions:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A with the ECO
     - Revision B with the ECO
   * - ``check-spares-m1``, ``-revb``
     - PASS: 23 taken, 289 free, spread 58.02 um
     - PASS: the same
   * - ``eco-m1-gatesim``, ``-revb``: the drop test on the released
       netlist, then all 12 patched tests on the ECO netlist
     - the drop test fails on the release (23 of 8,126 checks); 12 of 12
       pass
     - the same
   * - ``scan-shift-top reset-x-top`` on the ECO netlist
     - PASS, 8 chains
     - PASS, 8 chains
   * - Flat timing, func: setup at SS, hold at FF; shift hold at FF
     - +25.9 ps, +7.1 ps; +4.5 ps (release 1.0.1: the same)
     - +7.4 ps, +7.0 ps; +4.4 ps (release 1.0.1: the same)
   * - Insertion at SS: in a cluster, to ``clk`` registers, to
       ``clk_lite`` registers
     - 248.0, 481.1 and 372.7 ps (limits 380, 650 and 450 ps)
     - the same
   * - Drop sum, VDD / VSS (limit 3%)
     - 2.22% / 2.10%
     - 2.22% / 2.10%

The worst flat setup path of both ECO revisions lies outside the ECO's
logic, as in release 1.0.1, so the flat figures did not move.

Hand-off
--------

``make handoff`` after the call wrote all four top revisions. All ten
hand-off SDCs passed their fresh-session check; each ECO revision's func
and shift SDC clock all 15,075 registers of its netlist, the spare flops
included.

Not run
-------

The call did not run the sign-off command on ``kvpu_top`` and
``kvpu_top-revb`` again (above). ``make eco-layers`` with the DRC windows
and ``make eco-trace-compare`` joined ``make signoff`` after commit b26f8b4,
so they ran after the call on the same layouts. The sign-off DRC deck did
not draw every window with a change (DRC of the changed windows). Crosstalk
and glitches are analyzed neither by the sign-off command nor by the
project, as for release 1.0.1.
