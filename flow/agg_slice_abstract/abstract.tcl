# ============================================================================
# abstract.tcl : slice LEF and Liberty view of one corner
# ============================================================================
# Run from the project root, one session a corner. With several corners
# loaded, every view would get the slow corner's clock to output.

set corner   $::env(ABSTRACT_CORNER)
set platform $::env(PLATFORM_DIR)
set out_dir  $::env(ABSTRACT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set cells $platform/lib/NLDM
foreach vt {R L SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $cells/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
  }
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $cells/fakeregfile_128x64.lib

read_db $::env(ABSTRACT_DB)

# ----------------------------------------------------------------------------
# Constraints without the port driver
# ----------------------------------------------------------------------------
# The timing model would count the driving cell into every arc, so the
# functional constraints are copied with their sourced files inlined and the
# set_driving_cell lines left out.
proc inline_constraints {path} {
  set text ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
      append text [inline_constraints $included]
    } elseif {![regexp {^\s*set_driving_cell} $line]} {
      append text $line \n
    }
  }
  close $file
  return $text
}

set sdc $out_dir/agg_slice_[string tolower $corner].sdc
set file [open $sdc w]
puts $file [inline_constraints $::env(ABSTRACT_SDC)]
close $file
read_sdc $sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
estimate_parasitics -placement

set name agg_slice_[string tolower $corner]
write_timing_model -library_name $name -cell_name agg_slice $out_dir/$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/agg_slice.lef
}
