set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
