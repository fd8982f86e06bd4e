# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M6, which M5 stands for at about 19.
set_wire_rc -clock -layer M5
