# ============================================================================
# clock_gates_stopped.sdc : clock stopped at every clock gate
# ============================================================================
# Read after a level's shift constraints by make flat-bad and make
# views-check-bad, which must then fail on untimed registers.

set_disable_timing -from CLK -to GCLK [get_cells -hierarchical *u_icg]
