Speed grade g1250
=================

Grade g1250 is the subsystem at 800 ps in the release's outlines and pins,
built from release 1.1's function (Design plan, Speed grade g1250). This
record follows the grade from its first placement to the sign-off call.
All runs were made on this machine at 8 threads for layout, with the
patched sources of ``make eco-src``.

First placement at 800 ps
-------------------------

Both levels were synthesized afresh with the SDCs at 800 ps (``make
synth-cluster-g1250 synth-top-g1250 check-synth-g1250``) and placed in the
release's fixed outlines, the cluster with its release budgets of 50% on
every port. Synthesis gave 66,894 cells for the cluster (65,716 in the
release) and 43,692 for the top, and its own estimate met 800 ps by 10 and
29 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS
     - TNS
     - Utilization
     - SLVT
   * - cluster
     - +14.8 ps
     - 0
     - 68.3% of the core
     - 5.9% of 70,451 cells
   * - top
     - +49.2 ps
     - 0
     - 38.3% of the core
     - 3.1% of 51,456 cells

The 500 worst endpoints of the placed cluster, by class:

============================== ===== ============
Class                          Ends  Worst (ps)
============================== ===== ============
MAC (accumulate, saturation)   329   +15.4
lane write-back                102   +14.8
ALU result                     64    +17.6
issue and bank arbitration     1     +24.4
other                          4     +23.4
============================== ===== ============

The top's, by class: scan ports 9 (+49.2 ps, ``scan_out[1]``), AXI4 port
registers 228 (+64.5 ps, ``write_addr[14]``), shared crossbar 164 (+77.0
ps), other port paths 521 (+81.9 ps), dispatcher 6 (+113.8 ps), and the
reset wires 4 (+456.2 ps on ``u_reset_lite``). The loops that the plan
names met: the accumulate with saturation is the cluster's worst class at
+15.4 ps, and bank conflict, grant and stall have +24.4 ps.

Synthesis at the grade's period alone closed both levels at placement with
SLVT at 5.9% and 3.1% against 28%, so neither the SLVT budget nor useful
skew nor a placement of the loops was taken, and the flow went on to
routing unchanged.

First routed layouts
--------------------

=============================== ================= =================
Figure                          cluster           top
=============================== ================= =================
setup WNS after the tree (SS)   +17.7 ps          +12.7 ps
flow gate, setup SS / hold FF   +13.5 / +9.1 ps   +44.7 / +4.2 ps
router violations               0                 0
SLVT                            7.5% of 73,972    8.0% of 69,347
=============================== ================= =================

``signoff run --only slack,electrical`` on the cluster passed with setup
+20.8 ps and hold +9.5 ps. Flat timing of the top with the four clusters on
the flow's parasitics (``make flat-timing-g1250``) passed at every corner:

======= ============ =========== ============== ================== ======================
Corner  Setup func   Hold func   ``rst_n``      ``rst_lite_n``     Insertion (block, clk, clk_lite)
======= ============ =========== ============== ================== ======================
SS      +13.5 ps     +20.7 ps    +687.2 ps      +445.3 ps          255.6, 504.1, 378.1 ps
TT      +152.6 ps    +13.1 ps    +724.1 ps      +556.3 ps          193.4, 374.2, 281.0 ps
FF      +217.4 ps    +4.2 ps     +743.8 ps      +616.5 ps          158.1, 301.3, 226.1 ps
======= ============ =========== ============== ================== ======================

Both reset wires keep well over half their one-period budget, with the
synchronizers where the placer put them: ``u_reset_lite`` 144 um west and
139 um south of the reset pins and ``u_reset_core`` 42 um west and 106 um
south. They were left there.

The cluster's budgets at 800 ps
-------------------------------

On the first routed top, ``make cluster-shares-g1250`` gave the top's
share of the period at the cluster pins. ``smem_rsp_data`` arrives at
50.7%, past the cluster's 50% budget, and ``op_ready``, ``smem_rsp_ready``
and ``smem_req_valid`` leave the top 65.3%, 64.6% and 56.6%. The cluster
met timing only because its own paths from those pins are short. The
budgets were derived from these shares, with 90 ps more at the inputs for
an edge that the router's coupling estimate reports as slowed (Design
plan, Speed grade g1250), and both levels were laid out again. Each new
layout moved the top's shares, because the top's repair stops once its
paths meet the cluster's views, and twice a share with its 90 ps went past
the new budget, so the budgets were widened and both levels laid out again.

===================================== ============ ============ ============ ===========
Budget outside                        Layout 1     Layout 2     Layout 3     Layout 4
===================================== ============ ============ ============ ===========
``op_*`` in / ``op_ready`` out        50% / 50%    56% / 66%    60% / 72%    65% / 72%
``smem_req_ready`` in                 50%          52%          53%          53%
``smem_rsp_*`` in / ready out         50% / 50%    62% / 65%    64% / 68%    69% / 70%
``smem_req_valid`` out                50%          57%          59%          59%
===================================== ============ ============ ============ ===========

===================================== ============ ============ ============ ===========
Top's share (inputs with 90 ps)       Layout 1     Layout 2     Layout 3     Layout 4
===================================== ============ ============ ============ ===========
``op_data`` in                        55.9%        58.0%        61.0%        56.4%
``smem_req_ready`` in                 51.8%        48.2%        49.5%        50.1%
``smem_rsp_data`` in                  61.9%        61.0%        65.2%        58.8%
``op_ready`` out                      65.3%        70.0%        55.2%        55.7%
``smem_rsp_ready`` out                64.6%        65.4%        66.6%        71.7%
``status_error`` out                  31.2%        40.3%        31.3%        61.5%
===================================== ============ ============ ============ ===========

In the fourth layout every input group stays inside its budget. Two
output groups take more than theirs, ``smem_rsp_ready`` (71.7% of 70%) and
``status_error`` (61.5% of 50%), with 96.1 and 117.7 ps of slack at the top,
and were left so: the flat session times those paths with the clusters'
own delays. The slack at the cluster inputs in the fourth layout is at
least 112.4 ps (``smem_req_ready``), more than the 90 ps allowance.

=============================== ========== ========== ========== ==========
Figure                          Layout 1   Layout 2   Layout 3   Layout 4
=============================== ========== ========== ========== ==========
cluster placed WNS              +14.8 ps   +15.6 ps   +15.4 ps   +18.9 ps
cluster gate, setup SS          +13.5 ps   +15.6 ps   +25.6 ps   +20.4 ps
cluster gate, hold FF           +9.1 ps    +9.7 ps    +8.5 ps    +2.5 ps
top gate, setup SS              +44.7 ps   +44.3 ps   +41.2 ps   +60.5 ps
top gate, hold FF               +4.2 ps    +4.6 ps    not run    +7.5 ps
=============================== ========== ========== ========== ==========

Layout 3's top figure is the flow's final report. The fourth layout's
cluster hold of +2.5 ps at FF is the path from ``scan_in[4]`` to the first
scan flop of a chain, with the cluster's zero input hold delay. Its next
worst is +6.8 ps. In the flat session of the fourth layout, on the flow's
parasitics, the worst hold at FF is +7.5 ps on a top port path
(``lite_araddr[5]``), and setup at SS is +20.4 ps inside ``u_cluster0``'s
MAC. The reset wires have +680.2 ps (``rst_n``) and +450.7 ps
(``rst_lite_n``) at SS, and the ``clk_lite`` insertion is 409.3 ps of its
450 ps cap.

Noise cures
-----------

The router's noise cures were decided from the first routed top, whose
global route has them on, and a second global route from the same clock
tree with them off (``make groute-top-g1250-nocures``, then ``make
noise-cures-report``). The router prints its coupling estimate only with
the cures on, so the estimate comes from the first run, and the second
gives what the cures cost.

=============== ====== ============= ============== ================ ===========
Class           Nets   Buffered, on  Buffered, off  By the cures     Cells added
=============== ====== ============= ============== ================ ===========
resets          20     5             0              5                +10
cluster inputs  1,080  610           0              610              +1,179
macro inputs    1,112  329           8              321              +1,010
over clusters   458    91            15             76               +109
others          53,497 11,036        1,484          9,800            +17,088
=============== ====== ============= ============== ================ ===========

Cells added counts buffers and resized drivers. Of the others, 2,519 nets
run over a bank macro and 6,927 elsewhere in the spine.

============================================ ========= ========== ==========
Figure                                       Cures on  Cures off  Difference
============================================ ========= ========== ==========
standard cells after global route            68,992    56,163     +12,829
setup WNS at SS after global route           +17.2 ps  +30.6 ps   -13.4 ps
hold WNS at FF after global route            +10.0 ps  +10.1 ps   -0.1 ps
power at TT, func, default activity          193.36 mW 180.32 mW  +13.04 mW
============================================ ========= ========== ==========

The cures buffer 5 reset nets, 610 cluster-input nets and 321 macro-input
nets that are direct without them, so they stay on. With them on, the
estimate still finds 3 nets ahead of set or reset pins or into blocks at
risk, and 223 pins among the blocks whose edges stay slowed past 71.3 ps,
the worst on ``lite_rdata[19]`` at 170.4 ps. The cluster's input budgets
take 90 ps for such an edge. Sign-off analyzes neither crosstalk nor
glitches, so what stays at risk is not checked further.

The release's constraints
-------------------------

``make compare-sdc-release`` wrote the five func and flow SDCs of commit
a7ea7a6 and of the working tree on the release's routed layouts, with the
grade unset, and compared them line for line::

   PASS kvpu_cluster_func: 1277 lines as at a7ea7a6
   PASS kvpu_cluster_flow: 1279 lines as at a7ea7a6
   PASS kvpu_top_func: 2018 lines as at a7ea7a6
   PASS kvpu_top_flow: 2018 lines as at a7ea7a6
   PASS kvpu_top_revb_func: 2018 lines as at a7ea7a6

With ``SDC_COMPARE_GRADE=g1250`` the same target fails on the cluster's
func SDC, as it must.
