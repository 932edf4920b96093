# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/views_libraries.tcl

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [setting EFP_ODB $root/build/efp_chip/results/6_final.odb]
set views_dir [setting EFP_VIEWS_DIR $root/build/efp_chip/views]
set mode [setting EFP_MODE func]
set sdc_file $root/constraints/efp_chip_$mode.sdc
foreach file [list $odb_file $sdc_file] {
  if { ![file readable $file] } {
    error "Cannot read $file."
  }
}

# DESIGN
foreach lib [corner_libraries slow] {
  read_liberty $lib
}
read_db $odb_file

# CONSTRAINTS
# Read as on the built tree, so that the written file propagates every clock.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $views_dir/efp_chip_$mode.sdc
