set_routing_layers -signal met1-met5 -clock met3-met5
