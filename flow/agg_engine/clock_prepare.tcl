# ============================================================================
# clock_prepare.tcl : slice clock pins off the register tree
# ============================================================================
# The tree builder would put the slices on the register tree, balanced by
# their own insertion delay. They get a balanced tree of their own after
# the register tree is built, so their clock pins are taken off the clock
# net here and joined again in clock_repair.tcl.
source [file dirname [info script]]/column.tcl

foreach slice [slice_instances] {
  [$slice findITerm core_clk] disconnect
}
