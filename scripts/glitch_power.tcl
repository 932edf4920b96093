# LIBRARIES AND DESIGN
set root [file dirname [file dirname [file normalize [info script]]]]
set step $::env(EFP_STEP)
set odb_file $::env(EFP_ODB)
set parasitics $::env(EFP_PARASITICS)

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set sdc_file $root/constraints/efp_chip_func.sdc
foreach file [concat $libs [list $odb_file $sdc_file]] {
  if { ![file readable $file] } {
    error "Cannot read $file."
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
if { $parasitics == "placement" } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} elseif { [file readable $parasitics] } {
  read_spef $parasitics
} else {
  error "Cannot read $parasitics (set it to placement for estimates)."
}
set ::clock_tree_built 1
read_sdc $sdc_file
report_parasitic_annotation

# SDF
if { $step == "sdf" } {
  write_sdf -divider / -digits 4 $::env(EFP_SDF)
  exit
}

# ACTIVITY
# As in the workload's own power figure: the trace's cell outputs, activity carried through the
# logic to the pins it leaves out, and the output pads' board side held still.
set activity_file $::env(EFP_ACTIVITY)
set activity_scope efp_tb/dut
if { [info exists ::env(EFP_ACTIVITY_SCOPE)] } {
  set activity_scope $::env(EFP_ACTIVITY_SCOPE)
}
read_vcd -scope $activity_scope $activity_file

sta::redirect_string_begin
report_activity_annotation -report_annotated
set annotation [sta::redirect_string_end]
set annotated_pins [dict create]
foreach line [split $annotation "\n"] {
  if { [regexp {^\s+vcd\s+(\S+)\s*$} $line -> name] } {
    dict set annotated_pins $name 1
  }
}
set outputs [get_pins -hierarchical * -filter "direction == output"]
set annotated 0
foreach pin $outputs {
  if { [dict exists $annotated_pins [get_full_name $pin]] } {
    incr annotated
  }
}
puts "[file tail $activity_file] annotates $annotated of [llength $outputs] cell output pins"
if { $annotated < 0.95 * [llength $outputs] } {
  error "[file tail $activity_file] annotates $annotated of [llength $outputs] cell output pins, under 95%."
}

set board_pins {}
foreach port [all_outputs] {
  set net [get_nets [get_full_name $port]]
  set board_pins [concat $board_pins [get_pins -of_objects $net -filter "direction != input"]]
}
set_power_activity -pins $board_pins -density 0 -duty 0.5

# POWER
report_power
sta::redirect_string_begin
report_power -format json -digits 6
set power_json [sta::redirect_string_end]
set results [open $::env(EFP_RESULTS) w]
set entries {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if { ![regexp "\"$group\": \{\[^\}\]*\"total\": (\[0-9.eE+-\]+)" $power_json -> watts] } {
    error "No $group power in the power report."
  }
  lappend entries "\"$group\": $watts"
}
puts $results "{[join $entries {, }]}"
close $results
