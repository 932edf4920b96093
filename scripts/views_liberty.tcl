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
set corner [setting EFP_CORNER slow]
set spef_file $views_dir/efp_chip_$corner.spef
set sdc_file $views_dir/efp_chip_func.sdc
foreach file [list $odb_file $spef_file $sdc_file] {
  if { ![file readable $file] } {
    error "Cannot read $file."
  }
}

# DESIGN
# Only this corner's libraries are loaded. With several corners in one session the fast model
# takes its clock-to-output from the slow one.
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $odb_file
read_spef $spef_file
read_sdc_without_drivers $sdc_file $views_dir/logs/model_func_$corner.sdc

# The forwarded clock on spec_clk is left out of the model. Kept, it gives spec_clk an arc from
# itself, and the spectrum bus gets no arc either way, since its clock is made inside the chip.
delete_generated_clock [get_clocks clk_spec_out]

# MODEL
# The model is of the functional mode. Port delays, loads, derates and the board driver are set
# aside while it is made, so its arcs are nominal at the pins and its output delays follow the load.
write_timing_model -library_name efp_chip_$corner -cell_name efp_chip $views_dir/efp_chip_$corner.lib
