# tree nets on M5 to M7 under the trunk rule, leaf nets with the signals
set_routing_layers -clock M5-M7

# run 10 used M2 to M4 at 31 to 39% and M5 to M7 at 0.5 to 12%: push long wires upwards
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15

# routed wires load their drivers more than this stage's estimate: run 12 came out of routing
# with 17 pins over the 320 ps slew limit (worst 443 ps), so this stage's repair aims 20%
# under the slew and capacitance limits. The margin is read by the repair of this stage only.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
