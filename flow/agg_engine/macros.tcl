# ============================================================================
# macros.tcl : slices in one column, slice 0 at the south
# ============================================================================
source [file dirname [info script]]/column.tcl

set index 0
foreach slice [slice_instances] {
  place_macro -macro_name [$slice getName] -location [slice_origin $index] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  incr index
}
