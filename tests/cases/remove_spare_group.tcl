# ============================================================================
# remove_spare_group.tcl : a layout with one spare group taken out
# ============================================================================
# Run in OpenROAD with BAD_LEFS, BAD_DEF, BAD_GROUP and BAD_OUT set.

foreach lef $::env(BAD_LEFS) {
  read_lef $lef
}
read_def $::env(BAD_DEF)

set block   [ord::get_db_block]
set prefix  [format spare_g%02d_ $::env(BAD_GROUP)]
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match ${prefix}* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {!$removed} {
  error "remove_spare_group: no cell of group $::env(BAD_GROUP)"
}
puts "remove_spare_group: $removed cells of group $::env(BAD_GROUP) removed"
write_def $::env(BAD_OUT)
