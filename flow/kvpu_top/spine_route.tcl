read_db $::env(LAYOUT_DB)

# the flow's own layers and adjustment, as the outline assumed them
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(SPINE_CONGESTION)
write_guides $::env(SPINE_GUIDES)
