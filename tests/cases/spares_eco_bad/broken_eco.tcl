set rewire {}

lappend rewire {*}{
  spare_g0_nand2_0 A net1
  spare_g0_nand2_0 B
  spare_g0_nand2_0 Y eco_n
}
