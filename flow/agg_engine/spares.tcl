# ============================================================================
# spares.tcl : spare cell groups of the engine
# ============================================================================
# Along the ingress strip with the dispatch registers beside each slice,
# along the collector strip, at the result controls that cross the mid
# channel, at the slot state at mid-column, and at the ring node and
# register map.

set spare_sites {
  {ingress     y 16 {{^u_ingress\.} {^u_dispatch\.}}}
  {collector   y 16 {{^u_collector\.g_slice}}}
  {result      y 1  {{^u_collector\.(valid|sideband)_pipe}}}
  {slot_state  y 6  {{^u_slot_state\.}}}
  {ring        y 2  {{^u_ring\.} {^u_registers\.}}}
}
source [file dirname [info script]]/../common/spare_cells.tcl

source [file dirname [info script]]/../common/save_placement.tcl
