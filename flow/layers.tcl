# M1 is left to the cells' pins, because router wires on M1 beside a pin broke the rule that V0 and M1
# have one width (V0.M1.AUX.3). The metal-only change's scratch copy and database take the same layers.
set_routing_layers -signal M2-M7 -clock M5-M7
