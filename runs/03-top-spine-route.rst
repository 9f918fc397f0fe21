Spine height from a global route of the top
===========================================

The review's finding 5 asks for a global route of the spine carrying the
crossbar and operation buses before the die is frozen. Runs A to K placed
the real top netlist (42,604 to 42,833 cells) with the four clusters as
boxes and routed it globally (``make spine-route-top``, 8 threads, seed 1).
The spine height comes from ``flow/kvpu_top/outline.py``, which derives it
from the cluster and bank outlines and the count of wires that cross the
spine's middle.

.. list-table::
   :header-rows: 1

   * - Run
     - Cluster outline
     - Die (um)
     - Banks
     - Overflow (in the spine)
     - Nets across the middle
     - Func WNS (ps)
   * - B
     - planned
     - 353.9 x 359.9
     - along the north edge
     - 3,198 (3,110)
     - 2,094
     - not run
   * - C
     - planned
     - 353.9 x 359.9
     - centred, 24 um pin channels
     - 111 (81)
     - 2,069
     - not run
   * - H
     - planned
     - 354.0 x 359.9
     - centred
     - 77 (6)
     - 2,034
     - +54.9
   * - K
     - placed cluster, 180.0 x 114.1
     - 369.9 x 374.5
     - centred
     - 9 (7)
     - 2,048
     - +1.4
   * - L
     - placed cluster, 180.02 x 112.55
     - 370.0 x 371.3
     - centred
     - 8 (6)
     - 2,036
     - +49.3

The spine is 146 um high in every run. About 2,050 nets cross its middle,
more than the plan's 1,500, because the request and response buses to the
far banks are carried both ways. With the banks along the north edge of the
spine, M6 over them overflowed by 2,180 edges (run B). Standing the eight
banks upright in the spine's middle, as four pairs facing 24 um pin
channels, left the tracks above and below them free, and the overflow fell
to 111 (run C). Moving the AXI4 pins off the power-strap tracks removed most
of what was left (run K: 9 edges, 7 of them in the spine). The spine height
of 146 um is therefore confirmed; the die follows the cluster outline and is
frozen with it. Run L is the placement of runs/04-placement.rst (commit
94d4195, ``make spine-route-top``); its overflow lies on M6 at the
tightest spot of the spine (228 um, 139 um), 8 edges of 8,000,543 tracks.

::

   die               370.008 x 371.250 um
   spine             112.549 to 258.701 um, 146.152 um high
   overflow          8 total, 6 in the spine, 8 congested gcell edges
   nets crossing the middle of the spine: 2036

Worst func paths of run K (SS, 5% derates, uncertainty): ``axi_rready`` into
the read counters and the 128-bit read-data enable of ``u_axi_port``
(+1.4 ps, 11 cells with a 4-bit adder after the ready input). Revision B
tightens the AXI4 input budget by 102 ps, so this path has to be shortened
in the RTL before the ECO.
