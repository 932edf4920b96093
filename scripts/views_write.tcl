# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [setting EFP_ODB $root/build/efp_chip/results/6_final.odb]
set views_dir [setting EFP_VIEWS_DIR $root/build/efp_chip/views]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach file [list $odb_file $rules] {
  if { ![file readable $file] } {
    error "Cannot read $file."
  }
}
file mkdir $views_dir

read_db $odb_file

# ABSTRACT
# Written before extraction, which drops the router's patches from the database in memory.
write_abstract_lef -bloat_occupied_layers $views_dir/efp_chip.lef

# NETLIST
# Fill, pad fillers, corners and bond pads have no logic and are left out. The antenna diodes
# stay, because the SPEF names their pins and their capacitance loads the nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [lsearch -exact {CORE_SPACER PAD_SPACER COVER} [$master getType]] >= 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/efp_chip.v

# PARASITICS
# The platform's rules hold one nominal model. It gives the typical SPEF, and the slow and fast
# files scale every capacitance by 1.12 and 0.88 through the SPEF's capacitance unit, with
# resistance left nominal. That is the spread that the sign-off timing applies to the same rules.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $views_dir/efp_chip_typ.spef

proc scale_capacitance { source target factor } {
  set input [open $source]
  set output [open $target w]
  set found 0
  while { [gets $input line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit] } {
      puts $output "*C_UNIT [expr { $value * $factor }] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if { !$found } {
    error "No *C_UNIT line in $source."
  }
}

scale_capacitance $views_dir/efp_chip_typ.spef $views_dir/efp_chip_slow.spef 1.12
scale_capacitance $views_dir/efp_chip_typ.spef $views_dir/efp_chip_fast.spef 0.88
