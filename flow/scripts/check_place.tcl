# SUPPLY PINS
# Buffers from repair_design join the supplies here by the stored rules. A pin
# that no rule covers is then an error.
global_connect
set block [ord::get_db_block]
set failures {}
set loose_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose_pins
    }
  }
}
if { $loose_pins > 0 } {
  lappend failures "$loose_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PLACEMENT
# check_placement stops the flow by itself on any violation.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.rpt

# MACROS
# Macros must be fixed, inside the core, on the manufacturing grid and apart.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# CONSTRAINTS
# An endpoint without a constraint, a register without a clock or a
# combinational loop stops the flow here.
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops \
  -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_text [string trim [read $handle]]
close $handle
if { $setup_text != "" } {
  puts $setup_text
  lappend failures "check_setup reports problems (see $setup_report)"
}

# EXCEPTIONS KEPT
# Netlist edits can drop exceptions without a message, so the placed
# constraints must hold as many as the synthesized ones.
proc count_exceptions { path } {
  set handle [open $path]
  set count [regexp -all -line {^set_(false_path|multicycle_path|max_delay|min_delay|case_analysis|disable_timing)} [read $handle]]
  close $handle
  return $count
}
set placed_sdc $::env(OBJECTS_DIR)/3_place_check.sdc
write_sdc -no_timestamp $placed_sdc
set synthesized [count_exceptions $::env(RESULTS_DIR)/1_synth.sdc]
set placed [count_exceptions $placed_sdc]
if { $placed < $synthesized } {
  lappend failures "[expr { $synthesized - $placed }] of $synthesized timing exceptions were lost after synthesis"
}

# FLOW LOGS
# Errors, and constraints that matched nothing when the SDC was read, are
# searched for in the logs of every step so far. The running step's own log
# is left out.
set log_problems 0
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/*.log]] {
  if { [string match *.tmp.log $log] } {
    continue
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {\[ERROR |\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $line] } {
      puts "[file tail $log]: $line"
      incr log_problems
    }
  }
  close $handle
}
if { $log_problems > 0 } {
  lappend failures "$log_problems errors or unmatched constraints in the flow logs"
}

# PLACED TIMING
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format summary -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 >> $timing_report

# VERDICT
# On a failure the placed database is kept for diagnosis, under the name
# that the flow gives a failed step.
foreach failure $failures {
  puts "Placement check failed: $failure"
}
if { [llength $failures] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp-failed.odb
  utl::error FLW 940 "[llength $failures] placement checks failed."
}
