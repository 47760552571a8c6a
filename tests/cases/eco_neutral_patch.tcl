# ============================================================================
# eco_neutral_patch.tcl : spare rewiring that changes no function
# ============================================================================
# Two spares of group 07, beside the register map, are joined to the logic.
# The buffer's input goes on the inverted output of counter 4, bit 4, and
# the buffer drives the spare inverter, whose output stays open. Three pins
# are routed and no function changes.

eco_net_create eco_spare_g07_buffered

eco_connect spare_g07_buf_0 A _02690_
eco_connect spare_g07_buf_0 Y eco_spare_g07_buffered
eco_connect spare_g07_inv_0 A eco_spare_g07_buffered
