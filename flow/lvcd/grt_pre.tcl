# tree nets on M5 to M7 under the trunk rule, leaf nets with the signals
set_routing_layers -clock M5-M7
