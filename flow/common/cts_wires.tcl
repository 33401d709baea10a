# Clock tree wire model

# Estimate clock wires on M5, where the tree is routed, not by the platform's mean
set_wire_rc -clock -layer M5
