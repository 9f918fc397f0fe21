source $::env(SCRIPTS_DIR)/util.tcl

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# spine grid and top mesh
# M1/M2 rails and the M5/M6 straps reach only the spine, since the clusters
# block M1 to M6. M7 straps run north to south over the whole die and carry
# the M8/M9 mesh down onto the spine's M6 and the clusters' M6 straps.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.50}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {4.32} -offset {1.504}
# The drop analysis takes each cluster's current at the middle of each of its
# M6 supply pins. The M7 straps of each net stand 3.585 um apart, 53 pitches
# between the west and east clusters' middles, and a VDD and VSS pair
# straddles each middle at the least spacing that keeps a free track between
# them, so that the M6 run from a pin middle to its via stack is 0.32 um.
# M8 and M9 straps are at the kit's widest (2.0 um) and closest spacing for
# that width (1.0 um), with each net every 6.0 um, so that a 16 um bump pad
# covers two straps of its own net.
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.096} -pitch {3.585} -offset {3.631}
add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {1.0} -pitch {6.0} -offset {4.0}

# Cut pitches above M6 follow the kit's via spacing: the default arrays put
# V6 cuts 34 nm apart where 45 are needed, and V8 arrays fail the GDS wire
# check. The same pitches hold in the macro grids.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# clusters: supply pins are their M6 straps, joined from the M7 straps above
define_pdn_grid -macro -cells {kvpu_cluster} -name {cluster} -voltage_domains {CORE} \
  -halo {0.0 0.0 0.0 0.0} -grid_over_pg_pins
add_pdn_connect -grid {cluster} -layers {M6 M7} -cut_pitch {0.078 0.078}

# shared banks: M4 supply pins, crossed by the spine's M5 straps
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -macro -cells {fakeram_256x128} -name {bank} -voltage_domains {CORE} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid {bank} -layers {M4 M5}
