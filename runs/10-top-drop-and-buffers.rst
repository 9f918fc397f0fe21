Top supply grid and repair buffers
==================================

Runs: the sign-off command's drop check alone (``signoff run
signoff/kvpu_top.toml --only ir -j 4``, each with its own ``--out``) on
the top of commit ab543f2 and on trial grids, each built with ``make
handoff-top bump-sources`` at 8 threads and seed 1 in a checkout of its
own, with the cluster's whole sign-off run (runs/08-first-signoff.rst)
beside it for the clusters' power. The layout of the last trial is that of
commit 709ed93, which ``make signoff`` then rebuilt (runs/12-release.rst).

Where the drop was
------------------

The drop check on the top of ab543f2 gave the third run's figures again,
VDD 2.1226% (14.9 mV at ``u_cluster3``) and VSS 1.94%. Its segment
currents (``ir/VDD.current.csv``) show where the 14.9 mV lie. Each
cluster's current enters at the middles of its 20 M6 supply pins, all at
the cluster's middle column (x = 279.975 um for ``u_cluster3``):

.. list-table::
   :header-rows: 1

   * - Segment at the worst pin middle (279.975, 51.657)
     - Current
     - Drop
   * - M6, 0.565 um of the 0.288 um pin to the VDD M7 strap
     - 3.48 mA
     - 2.6 mV (0.745 ohm)
   * - V6, about 28 cuts of 8.2 ohm under the 0.544 um strap
     - 2.95 mA
     - 0.9 mV
   * - M7 to the M8 strap over the pin, and V7
     - split over several stacks
     - under 0.5 mV
   * - M8 and M9 mesh to the bumps, 15 to 25 um away
     - the cluster's 90 mA from one column
     - about 11 mV

The top's own cells lie in the spine and see at most 4.3 mV. Most of the
drop is therefore the M8 and M9 mesh carrying each cluster's whole current
sideways from its middle column, and a third is the run from the pin
middle to the first strap.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - 1: M7 pairs every 7.2 um, one feed point a bump (runs/08, first run)
     - 10.19%
     - 9.61%
   * - 2: denser M7, feed points along the straps under each pad (second run)
     - 1.88%
     - 2.18%
   * - 3: M7 pairs straddling the pin middles 0.544 um either side (third run)
     - 2.12%
     - 1.94%
   * - 4: pairs 0.32 um either side of the middles, M8 and M9 every 6.0 um
     - 1.54% (10.8 mV)
     - 1.47% (10.3 mV)

The fourth grid answers both parts. The VDD and VSS M7 straps of each pair
now stand one free track apart (0.096 um) and straddle the pin middles, so
the M6 run from a middle to its strap is 0.32 um (0.42 ohm). M8 and M9
straps keep the widest width of the layers (2.0 um) at the closest
spacing that the rules allow for that width (1.0 um), so each net repeats
every 6.0 um in place of 7.2 um, and the mesh's resistance falls by a
sixth. A 16 um bump pad still covers two straps of its own net. The
cluster is unchanged, so its own 0.64% and its sign-off stand. A fifth
grid with the cluster's M6 pins every 2.7 um was built in a scratch
checkout but not measured, since the fourth passed.

The first drop check of the fourth grid read 0.40%, because its scratch
checkout held no sign-off run of the cluster, and the clusters then drew
no power. It was discarded, and the run above had the cluster's run
beside it (352 mW in all, as before).

Repair buffers after global routing
-----------------------------------

The top's own cells grew from 43,933 synthesized to 69,535 routed, and
15,277 of them were buffers that the repair after global routing added to
13,075 nets. Before that repair the nets had 4 slew violations and no
capacitance or fanout violation. The buffers came from the router's noise
cures, which buffer nets against switching neighbours, beside the
clusters and near resets, and which neither the specification nor the
sign-off command asks for. A hook before global routing now turns the
cures off (tools/).

.. list-table::
   :header-rows: 1

   * - Top, flow's own figures
     - ab543f2 (grid 3, cures)
     - Grid 4, cures
     - 709ed93 (grid 4, no cures)
   * - Buffers of the repair after global routing
     - 15,277
     - 14,973
     - 23
   * - Hold buffers at global routing
     - 1,682
     - 1,450
     - 1,757
   * - Own cells, routed
     - 69,535
     - 70,250
     - 57,300
   * - Worst setup slack, final report
     - +38.2 ps
     - +28.4 ps
     - +61.4 ps
   * - Hold after the ECO, func / shift
     - +8.7 / +8.7 ps
     - +9.6 / +8.3 ps
     - +9.5 / +6.6 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - SLVT share
     - 6.3%
     - 5.6%
     - 3.9%

The routed top is clean without the cures, has 12,000 fewer cells and 23 to
33 ps more setup slack.
Cells of the repair no longer dominate its growth (Design plan, Growth of
the top's cells).
