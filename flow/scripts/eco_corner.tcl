set corner $::env(EFP_ECO_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(EFP_ECO_ODB)
read_sdc $::env(EFP_ECO_SDC)
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale $::env(EFP_ECO_CAP_SCALE_[string toupper $corner])
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(EFP_ECO_SPEF)
read_spef $::env(EFP_ECO_SPEF)

# ELECTRICAL LIMITS
# Pins on a net that reaches a port face the board through the pads, which
# no repair can change, so they are counted apart. Antenna diodes count as
# capacitance but not as fanout, as in sign-off.
set violators $::env(EFP_ECO_FIGURES).violators
report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators
set counts [dict create slew 0 capacitance 0 fanout 0 board 0]
set check ""
set file [open $violators]
foreach line [split [read $file] "\n"] {
  if { [regexp {^max (slew|capacitance|fanout)} $line -> check] } {
    continue
  }
  if { ![string match "*(VIOLATED)*" $line] } {
    continue
  }
  lassign $line pin limit
  set iterm [$block findITerm $pin]
  if { $iterm eq "NULL" || [llength [[$iterm getNet] getBTerms]] > 0 } {
    dict incr counts board
    continue
  }
  if { $check eq "fanout" } {
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && ![string match *antenna* [[[$load getInst] getMaster] getName]] } {
        incr loads
      }
    }
    if { $loads <= $limit } {
      continue
    }
  }
  dict incr counts $check
}
close $file

# FIGURES
set figures [dict create \
  setup [format %.4f [sta::worst_slack -max]] \
  hold [format %.4f [sta::worst_slack -min]] \
  setup_endpoints [sta::endpoint_violation_count max] \
  hold_endpoints [sta::endpoint_violation_count min] \
  antenna [check_antennas] \
  {*}$counts]
set file [open $::env(EFP_ECO_FIGURES) w]
puts $file $figures
close $file
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $::env(EFP_ECO_FIGURES).paths
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $::env(EFP_ECO_FIGURES).paths
puts "Corner $corner: $figures"
