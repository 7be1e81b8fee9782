set_load -pin_load 0.010 [get_ports {q}]
