# Clock wires priced as M5 (19 ohm/um) in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5
