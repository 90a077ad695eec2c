# Global route straight after placement, without the clock tree, so that CI can
# judge the channels on the reduced core in minutes.
read_db $::env(PLACED_ODB)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router writes its congestion report only when it finds congestion, and
# brotula check reads a missing report as an error.
close [open $::env(CONGESTION_REPORT) w]
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)

write_db $::env(ROUTED_ODB)
