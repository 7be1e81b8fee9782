# share of each layer's tracks that the router holds back
set ::routing_adjustment {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}

foreach {layer share} $::routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
