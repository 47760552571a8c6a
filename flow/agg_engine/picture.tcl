# ============================================================================
# picture.tcl : picture of the placed engine
# ============================================================================
# Slices, cells, pins and bumps with the M7 and M9 straps of the grid. The
# other layers are hidden so that the strips and channels stay readable.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
