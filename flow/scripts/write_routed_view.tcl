# a timing view and parasitics of the routed block at one corner, in a session
# of its own, so that the view gets that corner's delays alone; clocks are
# propagated, so the arcs carry the block's clock insertion
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(VIEW_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
