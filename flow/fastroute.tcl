# share of each layer's tracks that the router holds back
set ::routing_adjustment {Metal2 0.2 Metal3 0.15 Metal4 0.05 Metal5 0.05}

foreach {layer share} $::routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
