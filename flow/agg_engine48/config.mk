# ============================================================================
# config.mk : layout settings of the 48-slot engine
# ============================================================================
# The product engine's settings and hooks with the derivative's name. The
# outline, column, pins and supply mesh follow from the 48-slot slice's view.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../agg_engine/config.mk)

export DESIGN_NICKNAME = agg_engine48

# The ring and scan pins stay where the product has them, on its 164.376 um
# width from the west edge.
export ENGINE_PIN_SPAN = 164.376

# The channels' result controls run 46 um further east, which took the
# product's 14 stray spare groups and left logic 24.7 um from every group
export SPARE_STRAY_GROUPS = 18
