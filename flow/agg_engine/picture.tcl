# ============================================================================
# picture.tcl : picture of the placed or routed engine
# ============================================================================
# Slices, cells, the M4 and M5 port pins, and the bumps with the M9 straps
# of the grid. The other layers, signal and clock wires and fill cells are
# hidden so that the strips and channels stay readable.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer {M1 M2 M3 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
