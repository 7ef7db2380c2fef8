# clock nets on M4 to M7, as the platform sets them; with a tree under every
# clock gate there are over 3,000 clock nets, and on M6 and M7 alone global
# routing did not clear its overflow in 18 extra iterations
set_routing_layers -signal M1-M7 -clock M4-M7
