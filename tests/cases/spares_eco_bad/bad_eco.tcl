# rewire lists of the bad spare case, in the form of the metal-only ECO
# script

set rewire {}

lappend rewire {*}{
  spare_g0_nand2_0 A net1
  spare_g0_nand2_0 B u_core/count_qn
  spare_g0_nand2_0 Y eco_n
  spare_g0_inv_0 A eco_n
  spare_g0_inv_0 Y eco_d
  spare_g0_ff_0 D eco_d
}

lappend rewire {*}{
  spare_g0_mux_0 A1 u_core/func_d
  spare_g0_mux_0 A2 u_core/func_d
  spare_g0_mux_0 B1 spare_g0_qn
  spare_g0_mux_0 B2 spare_g0_qn
  spare_g0_mux_0 Y eco_value
}

lappend rewire {*}{
  spare_lite_nand2_0 A b
  spare_lite_nand2_0 B spare_lite_qn0
  spare_lite_nand2_0 Y eco_lite_d
  spare_lite_fflite_0 D eco_lite_d
}

lappend rewire {*}{
  spare_g1_tiehi_0 H eco_one
  spare_g1_oai21_0 A1 eco_one
  spare_g1_oai21_0 A2 net1
  spare_g1_oai21_0 B b
  spare_g1_oai21_0 Y eco_hold
  spare_g1_ff_0 D eco_hold
}

# named here and left on their ties in the netlist
lappend rewire {*}{
  spare_g1_nor2_0 A net1
  spare_g1_nor2_0 B b
  spare_g1_nor2_0 Y eco_unused
  spare_g1_ff_1 D eco_unused
}

# no spares
lappend rewire {*}{
  u_core/_02_ A eco_value
  spare_g3_inv_0 A net1
}
