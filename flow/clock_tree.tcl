# Clock tree preparation

# Price clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5
