# Routing layers, once the tracks exist

set_routing_layers -signal $floorplan(routing.min_layer)-$floorplan(routing.max_layer) \
  -clock $floorplan(routing.clock_min_layer)-$floorplan(routing.max_layer)
