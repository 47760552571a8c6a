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

# A scan enable buffer in front of 41 slot state flops read 350 ps of slew
# on the extracted wires against the 320 ps limit (run R32). The flow's
# timer saw no slew on that constant net, so slews are repaired again after
# setup and hold repair at global routing, with scan_en free and a margin
# of 15%.
export ROUTE_SLEW_MARGIN = 15

# The 48-slot tree clocked the ingress flow control registers (next_index,
# hold_count, in_ready) 14 ps after the mean at FF, one buffer deeper than
# the product, and in_last's pad for them cost 77 ps at SS (run R34). The
# ungated capture registers get a clock buffer of their own, led this many
# ps ahead of the mean at the fast corner. A lead of 35.6 ps at FF read
# 70 ps at SS, past the port register window of 55.6 ps, and 16 ps at FF
# is the least that leaves next_index without a pad.
export ENGINE_UNGATED_LEAD = 20
