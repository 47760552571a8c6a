# ============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ============================================================================
# SDFH has pins that DFFHQN lacks, so each flop is rebuilt under its own name
# with the same connections, and SE on scan_en. SI stays open until the chains
# are stitched on a first placement. SDFHx1 has only QN, as DFFHQN does, so
# the function is unchanged and every chain inverts at each stage.

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${size}_ASAP7_75t_$vt"]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 901 "Scan flops swapped in: $swapped"
