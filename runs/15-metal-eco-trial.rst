Metal-only ECO of revision A: first build
=========================================

The change of ``eco/error_drop.patch`` (ERROR bit 5 for dropped operations)
was built as a metal-only ECO on release 1.0.1's routed revision A top, by
``make eco-m1`` (``flow/eco/m1.tcl``). The stage reads the released routed
database, checks that every spare it takes is still unused, moves spare
pins from their tie nets onto the logic, destroys the wires of the touched
nets and routes them again incrementally on M2 to M7. No cell is added,
removed, moved or resized, and spare flops keep their clock, scan enable
and place in the chains. This record is of a trial outside ``make
signoff``. Revision B's ECO is not built yet.

Spares taken
------------

Locations are cell origins. Distances are Manhattan, to the nearest pin of
the logic that the spare joins.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - At (um)
     - Distance (um)
     - Function
   * - ``spare_g1_mux_0``
     - AO22x1
     - 155.0, 129.6
     - 5.1 to 7.7
     - target 0 or 3, from the head's mask bits and the enables
   * - ``spare_g1_aoi22_0``
     - AOI22x1
     - 154.6, 129.9
     - 10.0 to 11.1
     - no target 1 or 2
   * - ``spare_g1_nor2_0``
     - NOR2x1
     - 154.7, 129.6
     - 2.2
     - no target 0 or 3, out of reset
   * - ``spare_g1_nand2_0``
     - NAND2x1
     - 154.3, 129.9
     - in the group
     - any target, or in reset
   * - ``spare_g1_nor2_1``
     - NOR2x1
     - 153.6, 129.3
     - 7.3
     - next state of the drop register (accepted, no target)
   * - ``spare_g1_buf_0``, ``spare_g1_buf_1``
     - BUFx2, BUFx4
     - 154.0, 129.1; 154.3, 128.8
     - in the group
     - hold delay at the drop register's data input
   * - ``spare_g1_ff_0``
     - SDFHx1 on ``clk``
     - 154.3, 129.3
     - in the group
     - the drop register
   * - ``spare_g1_inv_0``
     - INVx2
     - 153.9, 129.3
     - in the group
     - ERROR bit 5 in true polarity
   * - ``spare_g1_oai21_0``
     - OAI21x1
     - 154.3, 130.1
     - 17.5 to the ERROR write select, 82 to ``core_data[5]``
     - the bit held unless cleared
   * - ``spare_g1_aoi21_0``
     - AOI21x1
     - 154.3, 128.5
     - 5.9
     - next state of ERROR bit 5, with the reset of the ERROR bits
   * - ``spare_dispatch_buf_0``
     - BUFx2
     - 163.5, 182.2
     - 53
     - hold delay at ERROR bit 5's data input
   * - ``spare_g1_ff_1``
     - SDFHx1 on ``clk``
     - 154.3, 129.1
     - in the group
     - ERROR bit 5
   * - ``spare_g1_inv_1``, ``spare_g1_nand2_1``
     - INVx2, NAND2x1
     - 154.4, 129.6; 154.0, 129.6
     - 19.7
     - the DECERR or drop event for IRQ_STATUS bit 1
   * - ``spare_g2_buf_1``
     - BUFx4
     - 215.7, 128.8
     - 155.5 from the ``lite_wdata[5]`` pin
     - the port's buffer
   * - ``spare_lite_fflite_0``
     - SDFHx1 on ``clk_lite``
     - 73.0, 128.0
     - 143 from the port's buffer
     - ``w_port_data[5]``
   * - ``spare_lite_aoi22_0``, ``spare_lite_fflite_1``
     - AOI22x1, SDFHx1 on ``clk_lite``
     - 73.0, 126.4; 73.0, 127.2
     - 110 to 112
     - ``write_data[5]`` with its load enable
   * - ``spare_lite_oai22_0``, ``spare_lite_fflite_2``
     - OAI22x1, SDFHx1 on ``clk_lite``
     - 72.1, 127.2; 73.0, 128.2
     - 107.5
     - ``core_data[5]`` with its load enable
   * - ``spare_g2_nor2_0``
     - NOR2x1
     - 216.1, 129.6
     - 47.5
     - ERROR bit 5 selected for a read
   * - ``spare_g2_mux_0``
     - AO22x1
     - 216.4, 129.6
     - 43.7
     - bit 5 of the read value with the ERROR term

Two existing pins move too: an input of the OR of the error events in
``u_lite_regs`` and an input of the ``lite_rdata[5]`` data multiplexer.
The dispatcher's logic went to group ``g1``, about 7 um from the head
logic, where the dispatcher's own group stands about 50 um away. The only
``clk_lite`` spares are in the control registers' group, so the clear
path's wires run 107 to 112 um.

Results
-------

``make eco-m1`` ran in about 3 minutes at 4 threads: 65 spare pins and 2
logic pins moved, 47 nets routed again, detailed routing in 24 s with no
violation. A second run gave the same DEF, netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - Check (sign-off command, ``--only``)
     - Result
   * - ``frozen``: base_layers, clock_tree, ports, pins, pin_order, outline,
       M8, M9
     - 8 of 8 passed; cells added, removed, resized and moved 0;
       nets_rerouted 50
   * - ``equiv`` against the patched RTL's netlist (``make eco-synth``)
     - 15,044 of 15,044 register next states and 190 outputs proved
   * - ``structure``
     - 7 of 7 passed
   * - ``slack``, ``electrical``
     - passed
   * - ``make eco-m1-gatesim``: the patched testbench at gate level
     - all 12 tests pass on the ECO netlist; ``+test=drop`` fails on the
       released netlist first, as it must
   * - ``make scan-shift-top reset-x-top`` on the ECO netlist
     - both pass, 8 chains

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0.1
     - ECO
   * - Worst setup, func at SS
     - +63.1 ps (``u_xbar/g_credit[2].credits[3]``)
     - +47.9 ps (``u_dispatch/link_count[1]``)
   * - Worst hold at FF
     - +9.07 ps
     - +9.07 ps
   * - Hold of the new registers at FF
     -
     - drop register +10.5 ps, ERROR bit 5 +55.6 ps

The setup loss is the extra load on the head's mask-bit inverter and on the
accept term, which spares cannot buffer further. Without the two hold
buffers the drop register missed hold by 23.9 ps. Of the 50 rerouted nets,
three are neighbours that the router moved near groups ``g1`` and ``g2``,
all on M2 to M6; no clock net changed. The changes lie on M1 pin-access
vias and on M2 to M7 with their vias. The supply nets are unchanged, and
the frozen check finds no change on M8 and M9.

Not run
-------

A whole sign-off of ``kvpu_top-m1`` was not run. Its design description
still names the released RTL and testbench, so its ``rtl``, ``bench`` and
``gatesim`` checks would compare against the wrong function until the
patched sources have a design description of their own. DRC, LVS, the
drop, power, flat timing across the levels and the hand-off views of the
ECO were not run, and the spare check (``make check-spares-top``) would
now count 24 of the 312 spares as taken. Revision B's ECO, ``make
signoff`` and CI do not include the ECO yet.
