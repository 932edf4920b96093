# BOND PADS ON BOARD NETS
# Each output pad's outside pin carries the board load and is held to its
# delay tables' range by the sign-off. The kit's bond pad on the same net has
# no Liberty view of its own. This check shows that every such bond pad is
# driven by exactly one listed output pad and sees no worse slew than that
# pad's outside pin, at one corner. Run with openroad -exit.
set root [file dirname [file dirname [file normalize [info script]]]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [setting EFP_ODB $root/build/efp_chip/results/6_final.odb]
set parasitics [setting EFP_PARASITICS [file rootname $odb_file].spef]
set sdc_file [setting EFP_SDC $root/constraints/efp_chip_func.sdc]
set listed_file [setting EFP_SIGNOFF_CONFIG $root/signoff/efp_chip.toml]

# LISTED OUTSIDE PINS
set config [open $listed_file]
set text [read $config]
close $config
if { ![regexp {\[\[timing\.macro_pin\]\]\s*name = \[([^\n]*)\]\n} $text -> names] } {
  error "No timing.macro_pin list in $listed_file."
}
set listed [regexp -all -inline {"[^"]+"} $names]
set listed [lmap name $listed { string trim $name {"} }]
if { [llength $listed] == 0 } {
  error "The timing.macro_pin list in $listed_file is empty."
}

# TIMING AT THE SLOW CORNER
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_lib/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach file [concat $libs [list $odb_file $sdc_file $parasitics]] {
  if { ![file readable $file] } {
    error "Cannot read $file."
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
read_sdc $sdc_file
read_spef $parasitics
report_worst_slack -max > /dev/null

# BOND PADS
set block [ord::get_db_block]
set checked 0
set failures 0
foreach inst [$block getInsts] {
  if { ![string match bondpad* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] != $inst && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if { [llength $drivers] != 1 } {
    continue
  }
  set pad_pin [lindex $drivers 0]
  if { [lsearch -exact $listed [string map {\\ {}} $pad_pin]] < 0 } {
    continue
  }
  set bond_pin [get_pins "[$inst getName]/pad"]
  set bond_slew [get_property $bond_pin slew_max]
  set pad_slew [get_property [get_pins $pad_pin] slew_max]
  set verdict pass
  if { $bond_slew > $pad_slew + 1e-3 } {
    set verdict FAIL
    incr failures
  }
  puts [format "%-40s %-36s bond %.3f ns  pad %.3f ns  %s" [$inst getName] $pad_pin $bond_slew $pad_slew $verdict]
  incr checked
}

# VERDICT
if { $checked != [llength $listed] } {
  puts "BOND PADS FAIL: $checked bond pads checked against [llength $listed] listed outside pins"
  exit 1
}
if { $failures > 0 } {
  puts "BOND PADS FAIL: $failures of $checked bond pads see a worse slew than their pad"
  exit 1
}
puts "BOND PADS PASS: $checked bond pads, each driven by one listed pad and no slower than its outside pin"
