# The port register check must fail when every register is held to 1 um of its pin
set port_register_distance_um 1
