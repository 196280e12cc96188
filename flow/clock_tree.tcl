# The platform estimates clock wires at the average layer. The tree is built on M5, so it is sized for M5.
set_wire_rc -clock -layer M5
