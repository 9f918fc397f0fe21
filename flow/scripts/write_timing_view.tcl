# one corner a session, so that the view gets that corner's delays alone;
# from placement, with ideal clocks and estimated wires
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
