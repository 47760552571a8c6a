# ============================================================================
# clock_prepare.tcl : clock wire values ahead of the tree
# ============================================================================
# Clock wires are routed on M4 to M6, so the tree is priced as M5 and not by
# the platform's mean over all layers. The router's own timer already prices
# clock nets by their layers, and built the same tree without this line.
set_wire_rc -clock -layer M5
