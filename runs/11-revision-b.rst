Revision B ECO
==============

Runs: ``make handoff-revb`` (8 threads, seed 1) on revision A's routed top,
on the top of the ``make signoff`` run of commit a3205cb
(runs/12-release.rst), at commit 31d3bf7, then its own checks, its proof
against the RTL and its sign-off run. The
same stage first ran on the revision A top of ab543f2, whose noise-cure
buffers it had to work around; that trial is in the last column of the
first table.

The stage
---------

Revision B needs no RTL or testbench change. The ECO is three scripts on
revision A's final database, in a work folder of its own:

#. ``flow/eco/revb.tcl`` moves the 410 AXI4 pins to the west edge on M4,
   seven tracks apart, centred on the spine, in the order of the integration
   notes. The buffers next to the old pins stood at the spine's north edge,
   up to 125 um from the new pins, and are taken out. The moved nets are
   repaired for slew, capacitance and length on placement estimates with
   every other net and the clock network held, placed with all standing
   cells locked, and routed again.
#. ``flow/eco/setup.tcl`` repairs setup to the revision B budgets on
   extracted parasitics, with a 5 ps margin, if anything misses.
#. ``flow/eco/hold.tcl``, the hold ECO of revision A, repairs hold in func
   and then in shift with revision B's constraints.

The final report and the GDS merge follow as for revision A.

.. list-table::
   :header-rows: 1

   * - Step
     - 31d3bf7 (release)
     - a3205cb
     - Trial on ab543f2
   * - AXI4 pins moved, y on the west edge
     - 410, 116.940 to 254.364 um
     - the same
     - the same
   * - Buffers of the old pins taken out
     - 393
     - 393
     - 393
   * - Repair of the moved nets (slew, length)
     - 10 buffers
     - 10 buffers
     - 203 buffers
   * - Buffers at ports that met logic directly
     - 9
     - none (the step was added after this run)
     - none
   * - Setup round (revision B budgets, extracted)
     - nothing to repair, +61.4 ps
     - nothing to repair, +61.4 ps
     - 52 buffers, 23 resized, from -1.2 ps
   * - Hold round, func
     - 402 buffers, -31.0 ps to +9.4 ps
     - 425 buffers, -49.7 ps to +9.4 ps
     - 127 buffers, from -36.3 ps
   * - Hold round, shift
     - nothing to repair, +8.6 ps
     - nothing to repair, +8.6 ps
     - nothing to repair
   * - Router violations after each round
     - 0
     - 0
     - 0
   * - Top cells, routed (revision A)
     - 57,328 (57,300)
     - 57,342 (57,300)
     - 69,524 (69,535)

The sign-off run of a3205cb's revision B, inside the first ``make
signoff`` call, failed ``electrical``: ``axi_awvalid`` and ``axi_bready``
reached logic with no buffer, because the repair had left their short new
nets alone once the old buffers were gone. The ECO now puts a buffer beside
the pin of every AXI4 port whose net meets logic directly, and the check
alone then passed (13 of 13 items). That run was stopped there, and
revision B was made and signed off again at 31d3bf7.

The hold round adds most of the cells: the AXI4 inputs now reach their port
registers from pins a few micrometres away, where revision A's came down
110 um of M7 and through the old buffers, and their paths are shorter than
the registers' hold time and the 8 ps hold uncertainty. No clock cell was added, moved or resized: the stage holds the
859 clock nets and their drivers while it repairs, and the sign-off
command's frozen check compares the clock tree with revision A's.

Own checks
----------

The checks below ran on the result, each first failing on its bad case in
tests/cases/. The count of added and moved cells and the frozen clock
network are the sign-off command's ``frozen`` check and a goal of the
revision B configuration, so no own copy of them is written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result at 31d3bf7
   * - Floorplan, channel, scan and pin-side targets of revision B, SLVT
       (``make check-final-revb``)
     - pass: AXI4 pins on the west edge, chains of 1,877 and 1,878 top flops,
       SLVT 3.7% of 57,328 cells
   * - No cluster instance changed (``make cluster-instances``)
     - pass: 0 of 4 instances changed in master, status, place or
       orientation
   * - AXI4 pins on the west edge in the fabric's order (``make axi-pins``)
     - pass: 410 pins on M4, 0.336 um apart, from y = 116.940 to 254.364 um,
       centred on the spine within 0.03 um
   * - Netlist equal to the frozen RTL (``make equiv-revb``)
     - equivalent, with ``scan_en`` held at 0
   * - Port latencies (``make trace-compare``)
     - 0 differences: ``axi`` (9,864 trace lines) and ``lite`` (11,869) at
       gate level on both netlists
   * - Scan shift and four-state reset on the revision B netlist
     - pass: 8 chains of 53,441 flops shift through; every control
       output known after reset
   * - Drop of both levels added per rail (``make drop-sum``)
     - VDD 0.642% + 1.543% = 2.19%, VSS 0.604% + 1.472% = 2.08%

The latency check binds a monitor (tb/port_trace.sv) into the top-level
testbench only for these runs. It writes one line for every completed
handshake at every port group (the operation link, each AXI4 channel, each
AXI4-Lite channel) and for every change of ``lite_irq`` and
``lite_phase``, with the ``clk`` cycle and the payload. The ``axi`` and
``lite`` tests run at gate level on the routed netlists of revision A and
revision B, and ``scripts/trace_compare.py`` fails on any line that
differs, so a transfer one cycle early or late at any port fails it. The
check was seen to fail on a trace with one handshake a cycle late.

Sign-off
--------

``signoff run signoff/kvpu_top_revb.toml -j 14 --record`` (65 minutes)::

   PASS  electrical   13 of 13 items passed, 446 s
   PASS  slack        42 of 42 items passed, 470 s
   PASS  frozen       7 of 7 items passed, 610 s
           note: pins: frozen.except allows 410 changes
           note: pin_order: frozen.except allows 410 changes
   PASS  gatesim      22 of 22 items passed, 612 s
   PASS  power        3 of 3 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1920 s
   PASS  routing      5 of 5 items passed, 1942 s
   SIGNOFF PASS kvpu_top-revb: 30 passed; not applicable: antenna, rebuilt,
   faults, record

The revision B budgets stand in signoff/kvpu_top_revb.limits.toml, which the
configuration includes ahead of the top's locked limits, since the first
matching entry binds. The delays that the run applied (its
``timing/func/SS/effective.sdc``) are those of the revision B budgets:
440.44 ps (52%) on every AXI4 input and output, 423.5 ps (50%) on the
operation link's inputs and 338.8 ps (40%) on ``op_ready``.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - Revision A (40% budgets)
     - Revision B (52% and 50%)
   * - Worst AXI4 input path (``axi_rready`` to ``r_skid_data[109]``)
     - +184.3 ps
     - +80.7 ps
   * - Worst AXI4 output path
     - +230.2 ps
     - +113.6 ps (``axi_rdata[91]``)
   * - Worst link input path
     - +200.4 ps
     - +115.4 ps (``op_data[1]``)
   * - Link output ``op_ready`` (40% in both)
     - +167.4 ps
     - +167.8 ps
   * - Worst setup, all paths
     - +67.5 ps
     - +67.5 ps
   * - Hold at FF
     - +8.5 ps
     - +8.5 ps
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean on 289 of 1,444 windows, clean
   * - Drop, VDD / VSS
     - 1.54% / 1.47%
     - 1.54% / 1.47%
   * - Cells added, moved, removed, resized (frozen check)
     -
     - 421, 0, 393, 0 (goal: added and moved at most 4,000)
   * - Nets routed again
     -
     - 1,415
   * - Flat timing, SS func setup / FF hold
     - +21.9 / +7.5 ps
     - +21.9 / +7.5 ps

The revision A slack that the plan asked to leave for the ECO (102 ps on
AXI4 paths and 85 ps on the link inputs) was there: the same input path
that had +184.3 ps at 40% has +80.7 ps at 52%, 103.6 ps less, with the new
pins a few micrometres from the port registers.


Hand-off
--------

``make handoff`` in the same checkout, after revision B's sign-off, wrote
build/handoff/kvpu_cluster, kvpu_top_a and kvpu_top_b: GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF at the slow and fast
corners and one SDC a mode, each folder with its manifest. The check of
the standalone SDC files first failed on its three bad cases and then
passed on all six::

   kvpu_cluster/kvpu_cluster_func.sdc: HANDOFF SDC PASS
   kvpu_cluster/kvpu_cluster_shift.sdc: HANDOFF SDC PASS, 1 waived
   kvpu_top_a/kvpu_top_func.sdc: HANDOFF SDC PASS
   kvpu_top_a/kvpu_top_shift.sdc: HANDOFF SDC PASS
   kvpu_top_b/kvpu_top_func.sdc: HANDOFF SDC PASS
   kvpu_top_b/kvpu_top_shift.sdc: HANDOFF SDC PASS

The waived item is the cluster's shift SDC, whose reference pin sits behind
a clock gate that OpenSTA leaves unclocked while the test enable is held
(Integration notes, Hand-off views).
