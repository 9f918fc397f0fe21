Reset wires in revisions A and B
================================

Both reset ports enter the top at the east edge on M6 and reach only the
clear pins of their two-stage synchronizers, ``rst_lite_n`` those of
``u_reset_lite`` on ``clk_lite`` and ``rst_n`` those of ``u_reset_core`` on
``clk``. The func SDC of each revision holds each wire to one ``clk`` period
with ``set_max_delay -ignore_clock_latency`` and takes it out of hold. The
record of release 1.0.1 (One make signoff call) reads the flat session's
worst setup path of both revisions as the ``rst_lite_n`` wire, with
+25.9 ps in revision A and +7.4 ps in revision B, and leaves the 18.5 ps
between them unexplained (issue 17, finding 4). This record times both wires in both revisions and
compares every part of their paths.

Data and runs
-------------

The data are this machine's release build: revision A's routed top
(``6_final.v``, ``6_final.spef`` and ``6_final.def`` of ``kvpu_top``),
revision B made from it by the ECO stage, and the cluster's final netlist
and SPEF (``kvpu_cluster.v``, ``kvpu_cluster.spef``) at all four
instances. The sign-off call's parasitics are not on this machine, so both
revisions were timed on the flow's own extraction. The release's figures
came from sign-off's parasitics and a build of its own, and they cannot be
compared one for one with the figures below. In this build the ECO moved
the 410 AXI4 pins, took out 393 port buffers, added 158 cells and routed
568 nets again, and its hold round added 194 buffers and routed 311 nets
again (its own log lines).

Each revision was read in the router's timer at the slow corner with its
own func SDC, 4 threads, and in OpenROAD for its DEF::

   make reset-paths RESET_DIR=... FLAT_TOP_NETLIST=.../6_final.v FLAT_TOP_SPEF=.../6_final.spef \
     FLAT_BLOCK_NETLIST=.../kvpu_cluster.v FLAT_BLOCK_SPEF=.../kvpu_cluster.spef \
     FLAT_SDC_func=constraints/kvpu_top_func.sdc    # kvpu_top_revb_func.sdc for revision B
   make reset-wires RESET_DIR=... RESET_DEF=.../6_final.def RESET_CLUSTER_LEF=.../kvpu_cluster.lef

``scripts/reset_paths.tcl`` reads the same netlists, parasitics and
libraries as ``make flat-timing`` and writes the worst path to every clear
pin, its split into cells and wires, the clock at each stage, the slack
without derates, the full path reports (``-fields {slew cap input_pins
fanout}``, plain and ``-format full_clock_expanded``) and every net on the
paths. ``scripts/reset_wires.tcl`` follows each port's net through its
buffers to the clear pins and writes the cells, their places, each net's
routed length by layer and the clock net of each stage.
``scripts/flat_timing.tcl`` was also run alone on both revisions at the
slow corner in func mode. The grade's figures come from the same sessions
with ``KVPU_GRADE=g1250`` and the speed grade's copies of both func SDCs.

Cause
-----

The reset wires are identical in the two revisions. The ECO moved AXI4 pins
only (410 of the 671 pins changed, every one of them ``axi_*``). The 11
buffers of ``rst_lite_n`` and the 4 of ``rst_n`` have the same masters and
places, their DEF wires are identical line for line, and their SPEF
sections are identical, coupling capacitances included. The synchronizer
stages and the clock buffers in front of them have not moved. Each path
has the same slack in both revisions to the report's 0.1 ps, so the
difference that the finding describes is 0.0 ps in these data.

The ``rst_lite_n`` wire is not the worst setup path in either revision. It
has +485.9 ps. The path reports of ``flat_timing.tcl`` start with it in
both revisions because ``report_checks`` lists the group of the reset
paths (``asynchronous``) ahead of the clock groups and the script did not
sort by slack. The figure ``setup_wns_ps`` comes from the worst slack of
the session, which the report did not attribute to any path. In these data
the worst path of revision A (+17.9 ps) runs inside ``u_cluster1`` into
``u_mac/e2_sum[56]``, and it is unchanged in revision B. The worst of
revision B (+5.6 ps) is the AXI4 output ``axi_bid[2]`` under its 52%
budget. The same path has +180.9 ps in revision A. Of the 175.3 ps that it
loses, 101.7 ps is the later output delay (338.8 to 440.4 ps) and 73.5 ps
is a later arrival, 2.7 ps of it at the launching clock. The ECO took out
``rebuffer30115`` (BUFx6f), which had driven the wire to the old north
pin. Now ``rebuffer12651`` (BUFx2) drives 29.9 fF to the west pin, taking
117.9 ps where it took 38.2 ps before, with a 243.9 ps slew. The flat
session's worst setup therefore falls by 12.3 ps in this build because
revision B has a new worst path, not because the reset wire changed.

The release's two figures fit the same reading, since its sign-off run of
revision B also found its worst path at an AXI4 port under 52%. Its flat
reports are not on this machine, however, so that is likely but not
checked. The flat timing script now sorts its path reports by slack and
names the worst setup and hold path of each session (``setup_worst_path``,
``hold_worst_path``), so the next ``make signoff`` call will settle it on
sign-off's parasitics. Its bad case still fails as expected
(``make test-flat-timing``).

With ``-ignore_clock_latency`` the required time is the maximum delay less
the recovery time of the stage's flop. The start is a port with no input
delay, so the path counts from 0 ps, and the SDC's driving cell adds
3.4 ps. At the capture end the clock's latency (372.1 ps at the
``u_reset_lite`` stages, through the divider's gate and three ``clk_lite``
tree buffers), the 50.9 ps uncertainty of ``clk_lite`` and reconvergence
pessimism are all left out. The end's clock enters only through its slew
(11.7 ps), against which the library looks up the recovery time of
DFFASRHQNx1 (-21.1 ps, so the required time is 868.1 ps). The 5% late
derates on cell and net delays add 18.2 ps to the arrival of 382.2 ps. The
recovery check itself is not derated, and the path has +504.1 ps without
derates. All of these figures are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Part of the ``rst_lite_n`` path, SS, func
     - Revision A
     - Revision B
     - Difference
   * - Port
     - east edge, M6, at 369.944, 254.864 um
     - the same
     - none
   * - Cells
     - 11 buffers (``input517`` to ``load_slew12854``), 370.9 ps with the
       driving cell
     - the same cells and places
     - 0.0 ps
   * - Wires
     - 210.8 um routed (M4 116.5, M5 37.9, M6 23.4, M2 16.3, M7 10.2,
       M3 6.5 um), 11.3 ps
     - the same wires and SPEF
     - 0.0 ps
   * - Synchronizer stages
     - ``stage2_n`` at 213.354, 200.610 um, ``stage1_n`` at 213.030,
       201.420 um, both on ``clknet_leaf_17__2032_``
     - the same
     - none
   * - Arrival, of it late derate
     - 382.2 ps, 18.2 ps
     - 382.2 ps, 18.2 ps
     - 0.0 ps
   * - Capture clock at the stages, recovery time
     - 372.1 ps (not counted), slew 11.7 ps; -21.1 ps
     - the same
     - 0.0 ps
   * - Slack at 847 ps
     - +485.9 ps
     - +485.9 ps
     - 0.0 ps
   * - Slack at 800 ps (``KVPU_GRADE=g1250``)
     - +438.9 ps
     - +438.9 ps
     - 0.0 ps
   * - ``rst_n`` (4 buffers, 98.9 um), slack at 847 and 800 ps
     - +730.3 ps, +683.3 ps
     - the same
     - 0.0 ps
   * - Worst setup of the flat session at 847 ps
     - +17.9 ps, ``u_cluster1`` MAC path
     - +5.6 ps, ``axi_bid[2]`` output
     - -12.3 ps, another path

Lines from the path report, revision A (revision B's is the same)::

   Startpoint: rst_lite_n (input port)
   Endpoint: u_reset_lite/stage2_n$_DFF_PN0_
             (recovery check against rising-edge clock clk_lite)
   Path Group: asynchronous
        1    2.0   14.8    3.4    3.4 ^ rst_lite_n (in)
        1    3.4   23.3   31.3   35.1 ^ input517/Y (BUFx3_ASAP7_75t_R)
        2    7.3   43.0   44.5  379.0 ^ load_slew12854/Y (BUFx3_ASAP7_75t_R)
                   43.6    3.1  382.2 ^ u_reset_lite/stage2_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
                         847.0  847.0   max_delay
                          21.1  868.1   library recovery time
                                485.9   slack (MET)

The path to ``axi_bid[2]`` in revision A::

        1    1.3   16.5   38.2  668.0 ^ rebuffer12651/Y (BUFx2_ASAP7_75t_R)
        1   24.8   51.1   23.4  691.6 ^ rebuffer30115/Y (BUFx6f_ASAP7_75t_SL)
                   86.7   25.1  716.7 ^ axi_bid[2] (out)
                        -338.8  897.5   output external delay
                                180.9   slack (MET)

and in revision B, the worst path of its flat session::

        1   29.9  243.9  117.9  753.5 ^ rebuffer12651/Y (BUFx2_ASAP7_75t_R)
                  261.5   36.6  790.2 ^ axi_bid[2] (out)
                        -440.4  795.8   output external delay
                                  5.6   slack (MET)

Speed grade
-----------

At 800 ps the wire's budget falls by exactly the 47 ps of the period,
because no uncertainty or latency enters it, and ``rst_lite_n`` keeps
+438.9 ps in both revisions. In these data it is not the grade's first
problem. The flat session at 800 ps has -27.6 ps at the same cluster MAC
path in both revisions, with 1,164 failing endpoints in revision A, all
inside the clusters, whose release layout was built for 847 ps. Revision B
has one more, ``axi_bid[2]`` at -15.5 ps.

Not checked
-----------

- Sign-off's parasitics and the release call's flat reports, so whether the
  release's rst_lite_n path really had +25.9 ps and +7.4 ps. Its layout is
  not this build's.
- The typical and fast corners and shift mode. The reset paths were timed
  at the slow corner in func mode only.
- The standalone OpenSTA timer. The sessions ran in the router's timer only.
- Coupled noise on the reset wires, which the sign-off command does not
  analyze either.
- The cluster was read with ``kvpu_cluster.spef``, not the per-corner
  ``kvpu_cluster_slow.spef`` that ``make flat-timing`` takes by default. The
  two differ slightly. The reset paths lie wholly in the top, and the
  cluster paths above were read from the same file in both revisions.
