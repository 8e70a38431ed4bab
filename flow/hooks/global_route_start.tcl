# Before global routing

# Keep part of each layer's tracks back for the detailed router, as the
# level's settings give them (pairs of layer and share).
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Aim global routing's hold repair at the level's own margin, where it has one
if {[info exists ::env(GLOBAL_ROUTE_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GLOBAL_ROUTE_HOLD_MARGIN)
}
