set_routing_layers -signal met1-met4 -clock met3-met4
