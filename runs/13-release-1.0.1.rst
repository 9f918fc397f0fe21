Release 1.0.1: spare cells, noise cures, shift SDC, one make signoff call
=========================================================================

Release 1.0.1 adds spare cells to both levels, turns the router's noise
cures back on at the top, moves the top's reset pins to the spine, and
rewrites the shift SDC of both levels so that an OpenSTA-based timer clocks
every register. The RTL is unchanged (commit 28c50e9). Both levels and both
revisions were built again and signed off in one ``make signoff`` call from
a clean checkout of commit dd76fb4 (One make signoff call, below).

Spare cells
-----------

``flow/scripts/spares.tcl`` places the groups of the spare plan (Design
plan, Spare cells) after the first global placement. The final layouts of
the release hold them as below (``make check-spares-cluster
check-spares-top check-spares-revb``, in the run of this record):

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Gates and ties
     - Flops on ``clk``
     - Flops on ``clk_lite``
     - Farthest row point from a group
   * - ``kvpu_cluster``
     - 9
     - 135
     - 18
     - 0
     - 52.4 um (limit 60 um)
   * - ``kvpu_top``, revisions A and B
     - 18
     - 270
     - 36
     - 6
     - 58.0 um (limit 70 um)

Every spare is placed FIXED in the DEF, every gate input and flop data
input is on its group's low tie, no spare output drives a cell, every spare
flop is on a scan chain and each traces to its clock port through buffers
only, or through the clock divider's gate for the six ``clk_lite`` flops.
The check failed on tests/cases/spares_bad first (``make test-spares``),
with each of its fifteen planted faults named.

The first trial put the top's grid points at the middle of each tile, and
tiles over the clusters gave way to points at the spine's edges, 161 um from
the far corners of the rows. Groups now stand at the middle of each tile's
rows. The channels hold no rows, so they need no spares.

Noise cures
-----------

Release 1.0 turned the router's noise cures off at the top. The cures are
one switch, which cannot be limited to the reset nets and the inputs of
the clusters and macros, so they are on again for every class. With the
cures on and the reset pins still at the south edge, the router's coupling
estimate found both reset nets at risk of a glitch. Switching neighbours
could move ``rst_lite_n`` by 0.73 of the supply and ``rst_n`` by 0.66 (the
router's lines are in tools/logs/release-1.0.1-coupling.txt).

Both reset wires ran from the south edge over ``u_cluster2`` and
``u_cluster3`` on M7, where no buffer can stand. A non-default rule of
twice the width and spacing on the reset nets did not help: the detailed
router wrote those wires at the least width and without the rule's
spacing, and the estimate still read 0.63 of the supply. The reset pins
now stand at the east edge with the operation link, and no step of the
release's flow finds the reset nets at risk any more. The router still
lists 223 pins among the blocks whose edges its estimate finds slowed by
neighbours past 71.263 ps, the worst ``lite_rdata[11]`` at 176.464 ps
(tools/logs/release-1.0.1-slowed-edges.txt).

These are slowed edges, not glitches, and the router names only the worst
pin, an AXI4-Lite read-data wire over a cluster. It does not list the
other pins, so which of them are cluster inputs is not known.
The sign-off command analyzes neither crosstalk nor glitches, and the
slack of these paths does not include the effect.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Noise cures
     - Reset pins
     - Routed cells
     - Setup at SS, flow's final report
     - Reset nets at risk of a glitch
   * - Release 1.0 (commit 709ed93, runs/10-top-drop-and-buffers.rst)
     - off
     - south edge
     - 57,300
     - +61.4 ps
     - not reported (cures off)
   * - Trial, spares at tile middles
     - on
     - south edge
     - 70,861
     - +46.0 ps
     - ``rst_lite_n`` 0.73, ``rst_n`` 0.66
   * - Release 1.0.1
     - on
     - east edge
     - 69,813
     - +58.9 ps
     - none

The cures cost the top about 12,200 cells, nearly all buffers on nets into
and over the clusters (14,916 buffers inserted by the repair after global
routing, against 23 without the cures), and 2.5 ps of setup slack by the
flow's own timer. Sign-off's figures are under One make signoff call.
Shift SDC
---------

The cluster's hand-off shift SDC passed its own check in release 1.0 only on
a waiver, and the cause lies in the ASAP7 clock gate's Liberty model under
case analysis. ``ICGx2`` has one unconditional arc from ``CLK`` to ``GCLK``,
the only one that passes a rising edge, and two conditional arcs that pass
only the falling edge. The shift SDCs held ``test_mode``, and with it every
gate's ``SE``, at 1. That makes the condition ``ENA+(!ENA*SE)`` of one
conditional arc true, and OpenSTA then disables the unconditional arc. On a
two-register test netlist in sta 3.1.0::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 11.74:12.08
   ...
   report_arrival r_gated/CLK:  (clk v) r ---:--- f 5012.34:5012.62

With ``test_mode`` free the unconditional arc stays, and the register gets
``(clk ^)`` at 12.08 ps. The shift SDC of both levels now holds only
``scan_en`` at 1 and gives ``test_mode`` the mode's input delay (50% of the
period at the cluster, 40% at the top). An open gate passes ``clk`` with
its own delay either way, so the timing is that of the held-open gate. The
sign-off command times these registers with its own copy of the library,
and the router keeps the arc under case analysis, so neither sign-off nor
the flow's shift-mode repair had the blind spot. The flow SDCs never held
``test_mode``, and the routed netlists of both levels have no unclocked
register under them.

.. list-table::
   :header-rows: 1

   * - Level, SDC
     - Registers
     - Unclocked before
     - Unclocked after
   * - Cluster, func
     - 9,614
     - 0
     - 0
   * - Cluster, shift
     - 9,614
     - 7,506 (passed on the waiver)
     - 0
   * - Top, revision A or B, func
     - 15,033
     - 0
     - 0
   * - Top, revision A or B, shift
     - 15,033
     - 127 (the Lite registers behind the divider's gate)
     - 0

The counts are those of the hand-off SDC check on release 1.0's netlists,
before with the old hand-off SDCs and after with SDCs written by the same
scripts from the new constraints. The check now fails on any register
without its active clock edge (``tests/cases/handoff_sdc_bad``, case
``unclocked_register``), and its waiver option is gone. With the new SDCs,
sign-off's ``sdc``, ``constrained`` and ``slack`` checks on release 1.0's
layouts passed at both levels. The cluster's shift setup moved from
4.3605 to 4.3579 ns at SS (now from ``test_mode`` to a gate's ``SE``), its
shift hold stayed at +9.4 ps at FF, and the timed endpoints rose from 39,590
to 39,699. The top's shift figures did not change.

``make handoff`` on this release's layouts (the same DEFs as the call's)
wrote the views of both revisions, and all six hand-off SDCs passed the
fresh-session check with no waiver: 0 of the cluster's 9,632 registers and
0 of the top's 15,075 without a clock, in each mode. The counts include the
spare flops.

One make signoff call
---------------------

Run: ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit dd76fb4
with an empty build folder, started at 03:13 and ended at 07:25 (4 hours 12 minutes),
at the script's default of 8 cores for the sign-off command and 8 threads
for layout. It built the cluster, the top and revision B to GDS, ran the
sign-off command on ``kvpu_cluster``, ``kvpu_top`` and ``kvpu_top-revb``,
one whole run at a time, and then the project's own checks.
``SIGNOFF_RECORD=1`` had each sign-off run write its figures to
runs/signoff.csv, which is committed from this run, so each ``record``
check reads N/A here and compares in every later run.

The script's summary::

   PASS flow-cluster (390 s)
   PASS floorplan-cluster (14 s)
   PASS spares-cluster (14 s)
   PASS gate-cluster (21 s)
   PASS signoff-kvpu_cluster (2355 s)
   PASS flow-top (413 s)
   PASS floorplan-top (16 s)
   PASS spares-top (14 s)
   PASS gate-top (24 s)
   PASS bump-sources (2 s)
   PASS signoff-kvpu_top (5860 s)
   PASS flow-revb (191 s)
   PASS checks-revb (45 s)
   PASS equiv-revb (24 s)
   PASS signoff-kvpu_top_revb (5410 s)
   PASS flat-timing (88 s)
   PASS flat-timing-revb (92 s)
   PASS gatesim (30 s)
   PASS gatesim-revb (24 s)
   PASS latency-revb (98 s)
   PASS drop-sum (2 s)
   memory: peak 37793 MB in use at 04:15:09 (resources.log)
   signed off

Each configuration's last lines::

   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvpu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvpu_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - Cluster
     - Top, revision A
     - Top, revision B
   * - Worst setup
     - +16.0 ps (``smem_req_ready`` to ``request_left[1]``)
     - +63.1 ps (crossbar credit)
     - +58.1 ps (``axi_rready`` at 52%)
   * - Hold at FF
     - +8.8 ps
     - +9.1 ps
     - +9.0 ps
   * - Drop, VDD / VSS
     - 0.66% / 0.62%
     - 1.55% / 1.48%
     - 1.55% / 1.48%
   * - Power, workload at TT
     - 63.2 mW
     - 354.2 mW (subsystem)
     - 354.2 mW (subsystem)
   * - Lines / branches, mutants
     - 100% / 100%, 100%
     - 99.9% / 99.7%, 100%
     - 99.9% / 99.7%, 100%
   * - Routed cells and spares
     - 72,492 and 153
     - 69,501 and 312
     - 69,460 and 312
   * - ECO (frozen check)
     -
     -
     - 352 added, 393 removed, 0 moved or resized, 1,254 nets routed again
   * - Flat timing: setup at SS, hold at FF
     -
     - +25.9 ps, +7.1 ps
     - +7.4 ps, +7.0 ps
   * - Drop of both levels added, VDD / VSS
     -
     - 2.22% / 2.10%
     - 2.22% / 2.10%

In both revisions the flat session's worst setup path runs from
``rst_lite_n``, now at the east edge, to the second stage of its
synchronizer in the spine, a recovery check under the SDC's maximum delay.
Why it has 18.5 ps less in revision B was not looked into; the ECO routed
1,254 nets again.

The cluster and revision A layouts of this call are the same as those that
the further DRC runs read (below): their DEFs are identical byte for byte,
and the GDS files differ only in their date records.

The mutants failure
~~~~~~~~~~~~~~~~~~~

In the call from a clean clone of c6dc36f at ``SIGNOFF_CORES=14``, the
revision A top's mutants check stopped after 94 s with ``Yosys cannot read
the RTL``, its read_slang.log ending at the OPT_CLEAN pass without a
message. The sign-off command gives that read 15 minutes times the
configuration's patience (4 at the top), so it was no time-out. Yosys
writes its log buffered, so a process that is killed or crashes loses the
end of its log, which matches a log cut off without an error. The same read
ran alone in 39 s, and in release 1.0's run on this machine in 47 s at a
peak of 1.8 GB. The kernel log of this machine shows no process killed for
memory since it started, over release 1.0's call at 14 cores and this call
at 8. In this call the top's mutants check passed after 3,302 s and
revision B's after 3,059 s. The cause was therefore not reproduced; the call's own failure is
most likely a read killed when the machine ran out of memory with 14 cores
of checks beside it.

This call logs used and available memory and the load every 15 s
(build/signoff-run/resources.log). Its peak was 37.8 GB in use with
10.5 GB available, at 04:15, during the top's sign-off run, with
further DRC runs and an ECO trial beside it. The top's run alone took up to
10.6 GB in the command's own process, 6.2 GB in a routing tile and 1.5 to
2 GB in each of its timing sessions. The script keeps the sign-off command
at 8 cores, the README says that a call with more cores needs more memory
than this machine's 47 GB may leave, and the resources log shows where the
memory went should a check fail again.

DRC coverage
------------

The sign-off command's DRC runs the flow's KLayout deck on a weighted draw
of 10 um windows: 46 of the cluster's 228 and 289 of the top's 1,444 in
each run, with a weight that grows with the signal wires in a window. The
DRC check alone was run again with further seeds (``signoff run ...
--only drc --seed N``, each with its own ``--out``) on the layouts of this
release, beside the call above. ``scripts/drc_windows.py`` places every
window that a run cut and takes the union per level.

One cluster run at one core took 5 minutes to cut its windows and about 60
minutes to run them, about 1.3 core-minutes a window. One top run took 23
to 25 minutes to cut its windows, in one process, and about 1.8
core-minutes a window, about 9 core-hours a run, so a top run at 4 cores
takes over two hours. Even with a fifth of the windows drawn uniformly, 90%
of a top would take about ten runs, about 90 core-hours a revision, and the
weighted draw needs more (below). That does not fit beside a sign-off call
in one session, so the top's coverage stays open, and so does the rest of
the cluster's.

.. list-table::
   :header-rows: 1

   * - Level
     - Windows of 10 um
     - Runs
     - Covered
     - Judged violations
   * - ``kvpu_cluster``
     - 228 (19 x 12)
     - the call's run and seeds 1 to 5
     - 158 (69.3%)
     - 0
   * - ``kvpu_top``, revision A
     - 1,444 (38 x 38)
     - the call's run and seed 1
     - 419 (29.0%)
     - 0
   * - ``kvpu_top-revb``, revision B
     - 1,444 (38 x 38)
     - the call's run
     - 289 (20.0%)
     - 0

The top's draw favours the spine, whose windows carry the top's own wires:
rows 11 to 26 (the spine) have 353 of their 608 windows covered (58%),
and the rows over the clusters 66 of 836 (8%), where only the top's M7
wires cross. The second run drew 159 windows that the first had drawn, so
each further run adds fewer, and ten more runs a revision would still leave
most windows over the clusters unchecked. The windows of each level that
were never drawn are listed by ``scripts/drc_windows.py`` with the folders
above; for the top they are most of rows 0 to 10 and 27 to 37.

The cluster's windows never drawn lie in columns 7 to 13, over the four
local banks, whose SRAMs are black boxes with few wires over them, so the
draw's weight for them is small:

::

   row 11: columns 0, 7, 12
   row 10: columns 9-10, 13
   row  9: columns 4, 7-8, 11-13
   row  8: columns 7, 10, 13
   row  7: columns 1, 3, 7-10, 13
   row  6: columns 7, 10-14, 16
   row  5: columns 8, 10-13
   row  4: columns 7, 9-10, 12-13, 17
   row  3: columns 3, 5, 8-11, 13
   row  2: columns 0, 7, 9-14, 17-18
   row  1: columns 0, 7-8, 10-13
   row  0: columns 7-8, 10-11, 13, 16

(column 0 and row 0 at the lower left, windows of 9.47 by 9.38 um).

No window that ran showed a judged violation. The markers of the rules that
stock blocks break too were not judged.

