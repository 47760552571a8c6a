# ============================================================================
# route_layers.tcl : global route capacity over the macros
# ============================================================================
# Over the macros M6 is the only horizontal layer, since the macros block M4,
# and it carries the long lane buses between the pin channels. Less of it is
# held back for detailed routing than the platform's quarter, or global
# routing overflows there.
set_global_routing_layer_adjustment M6 0.15

# ----------------------------------------------------------------------------
# Pin edge of the register files
# ----------------------------------------------------------------------------
# The macro's M4 obstruction starts 0.1 um inside its pin edge, and some pins
# lie 0.024 um from a supply stripe that starts at 0.048 um. A via dropped
# onto such a pin from M5 inside that gap leaves M4 beside the stripe, which
# breaks the spacing rule, and the router kept choosing it (run R25). A V4
# blockage over the gap makes every pin take its M4 stub from the channel.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(0.1 * $dbu)}]
set cut   [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $cut [expr {[$box xMax] - $gap}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $cut [$box xMin] [$box yMin] [expr {[$box xMin] + $gap}] [$box yMax]
  }
}
