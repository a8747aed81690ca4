# The platform estimates clock wires at 51 mohm/um, more than twice M5's. The tree is routed on M5
# and above, so it is sized for M5.
set_wire_rc -clock -layer M5
