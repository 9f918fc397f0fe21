First sign-off runs
===================

Runs: ``signoff run signoff/kvpu_cluster.toml -j 8 --record`` on the
layout of runs/07-first-routing.rst, then the same for ``kvpu_top``, one
whole run at a time. ``--record`` wrote runs/signoff.csv, which later runs
compare with.

Cluster
-------

The first whole run (configuration of 3edc293) failed three checks:

* ``structure``: 39 unread inputs, the operation bits that the cluster does
  not use (the mask, type B's size, bits 127:95). They are now listed under
  ``[[allow]]`` with their reasons from the interface specification.
* ``gatesim``: all 11 runs on the synthesized netlist from random start 2
  stopped on the dispatcher's queue assertion in the first cycle, before the
  three-stage reset pipeline had acted. The assertions of the top's RTL now
  wait until their module's reset has been low at an edge (28c50e9); the
  synthesized netlists are unchanged.
* ``record``: no runs/signoff.csv yet.

The second run passed every check::

   PASS  placement    4 of 4 items passed, 80 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  crossings    2 of 2 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  electrical   13 of 13 items passed, 588 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  routing      5 of 5 items passed, 1232 s
   PASS  coverage     3 of 3 items passed, 1600 s
   PASS  gatesim      22 of 22 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 1712 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  power        3 of 3 items passed, 1774 s
   PASS  mutants      2 of 2 items passed, 1832 s
   PASS  clocks       10 of 10 items passed, 1860 s
   PASS  ir           2 of 2 items passed, 1887 s
   SIGNOFF PASS kvpu_cluster: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, SS / TT / FF (func)
     - +21.9 / +161.5 / +216.2 ps
     - 0
   * - Hold slack, FF / TT / SS (func and shift)
     - +9.4 / +15.6 / +24.2 ps
     - 0
   * - Mean clock arrival at SS, skew, port-register skew
     - 225.0 ps, 24.2 ps, 11.6 ps
     -
   * - Clock slew
     - 27.9 ps
     -
   * - Static IR drop (workload power, fed at the M6 supply pins)
     - 0.64% (4.5 mV)
     - 1.0%
   * - Power (workload, typical)
     - 62.7 mW, of it 42.5 mW counted as macro power (the SRAMs, from
       their Liberty and the specification's 2.0 mW each)
     -
   * - DRC, router violations
     - 0, 0 (17,798 markers of rules that stock blocks break, not judged)
     - 0
   * - Coverage, lines and branches
     - 100.0%, 100.0%
     - 90%
   * - Mutants, all and control
     - 100%, 100% (9 set aside by rule and redrawn)
     - 85%, 70%
   * - Utilization, placed cells
     - 69.6%, 72,385
     -

The SRAM timing views are typical only, so the paths through them are
estimates (a note of the slack check).

Top
---

The first whole run of the top (run 3 of runs/07-first-routing.rst) was
stopped in its DRC windows once the drop analysis had failed, since the
grid had to change. Its other checks:

* ``structure``: ``lite_bresp`` and ``lite_rresp`` are constant, as every
  AXI4-Lite response is OKAY. Listed with that reason.
* ``crossings``: the two reset inputs had no ``[[crossing]]`` entry. Both
  are now listed as resets released through ``kvpu_reset_sync``, in func.
* ``equiv`` and ``rtl``: the eight ``u_cluster0/scan_in`` pins, which the
  scan stitch joins to the ends of the top's chains, differ from the RTL.
  They are listed under ``[[inserted]]`` with the scan outputs.
* ``ir``: 10.19% on VDD and 9.61% on VSS against 2%, fed at one point a
  bump. The top's own cells saw 40 mV, and each cluster, whose current
  the analysis takes at the middle of each of its M6 supply pins, 31 mV
  more::

     FAIL  ir           0 of 2 items passed, 2119 s
             fail drop/VDD: 10.194 % (at most 2), 71.4 mV at u_cluster3 (279.975, 54.357)
             fail drop/VSS: 9.6094 % (at most 2), 67.3 mV at u_cluster1 (279.975, 317.277)

  Every other check that finished passed: slack (42 items), clocks,
  electrical, gatesim, coverage, power, routing, LVS, mutants.

The second run, on run 4's denser grid and with the bumps fed along their
straps, passed all of these but the drop on VSS:

::

   PASS  structure    7 of 7 items passed, 107 s
   PASS  crossings    4 of 4 items passed, 226 s
   PASS  slack        42 of 42 items passed, 1113 s
   PASS  gatesim      22 of 22 items passed, 1435 s
   PASS  power        3 of 3 items passed, 1512 s
   PASS  lvs          7 of 7 items passed, 1844 s
   FAIL  ir           1 of 2 items passed, 2043 s
           fail drop/VSS: 2.1776 % (at most 2), 15.2 mV at u_cluster2 (89.991, 53.973)
   PASS  routing      5 of 5 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 3261 s

VDD dropped 13.2 mV (1.88%). The top's cells saw at most 4.4 mV on VDD
and 4.0 mV on VSS, so about 10 mV of each rail lay between the clusters'
pin middles and the M7 straps. The worst VSS segment ran 1.6 um of M6 from
the strap at x = 88.4 um to the pin middle at 89.991 um with 2.4 mA. The
M7 pitch is therefore now 3.585 um, 53 pitches between the west and east
clusters' middles, with a VDD and VSS pair 0.544 um either side of each
middle (run 5 of runs/07-first-routing.rst).

The third run, on that layout (commit 59d5a61), turned the result around:
VDD now dropped 14.9 mV (2.12%) at ``u_cluster3`` and VSS 13.6 mV
(1.94%). The worst VDD pin middle now takes 3.5 mA from the strap 0.565 um
away, so the M6 run is no longer the main part; V6, the M7 strap and the
M8 grid between the clusters' pins and the top's cells (4.3 mV at most)
carry the rest. Three different grids have now missed the limit by 10.19%,
2.18% and 2.12%, so the drop stands in signoff/pending with its best
figure, and the next grid widens the M7 straps over the clusters and
makes the V6 arrays onto their pins denser.

::

   PASS  structure    7 of 7 items passed, 127 s
   PASS  crossings    4 of 4 items passed, 336 s
   PASS  bench        14 of 14 items passed, 1028 s
   PASS  slack        42 of 42 items passed, 1195 s
   PASS  gatesim      22 of 22 items passed, 1456 s
   PASS  power        3 of 3 items passed, 1662 s
   PASS  lvs          7 of 7 items passed, 1925 s
   PASS  clocks       13 of 13 items passed, 2383 s
   FAIL  ir           1 of 2 items passed, 2402 s
           fail drop/VDD: 2.1226 % (at most 2), 14.9 mV at u_cluster3 (279.975, 54.357)
   PASS  routing      5 of 5 items passed, 2734 s

Top setup slack is +53.6 ps at SS (func, the clusters timed by their
Liberty views) and hold +8.9 ps at FF; the workload's power is 352.2 mW,
each cluster counted with the 62.7 mW of its own run. The rest of the run::

   PASS  mutants      2 of 2 items passed, 3574 s
   PASS  drc          3 of 3 items passed, 5725 s
           note: the deck ran on 289 of the die's 1444 windows; --seed draws others
           note: 462498 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL kvpu_top (not signed off): 26 passed; failed: equiv, rtl, ir

``equiv`` and ``rtl`` stopped on the configuration: ``[[inserted]]`` takes
only ports, and ``u_cluster0/scan_in*`` matched none. The proofs now hold
those pins at 0 instead, since only shift reads them, and a run of the two
checks alone on the same layout passed::

   PASS  equiv        6 of 6 items passed, 107 s
   PASS  rtl          6 of 6 items passed, 133 s

With that entry and the drop in signoff/pending, the top's open items are
the drop alone. The run recorded its figures in runs/signoff.csv. DRC was
sampled on 289 of 1,444 windows, as the command does at this size.

Flat timing on the sign-off netlists
------------------------------------

``make flat-timing`` on the netlists and SPEF files that the two runs
wrote (``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` of
each), as ``make signoff`` runs it, passes at both corners in both modes:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Insertion, clk / clk_lite / inside a cluster
   * - SS, func
     - +21.9 ps
     - +26.3 ps
     - 480.9 / 375.8 / 252.0 ps
   * - SS, shift
     - +4,835.6 ps
     - +26.3 ps
     - 480.9 / - / 252.0 ps
   * - FF, func
     - +226.4 ps
     - +8.9 ps
     - 292.1 / 221.2 / 156.8 ps
