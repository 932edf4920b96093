source $::env(FLOW_SCRIPTS)/boundary_taps.tcl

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

# BOUNDARY-SCAN CELLS
# Each cell's farthest instance from its pad pin, along x plus y. The tap
# buffer of an input must still read the pad's core-side net, and the
# multiplexer of an output must still drive its pad directly.
set place_list $::env(REPORTS_DIR)/3_boundary_place.rpt
set boundary_report $::env(REPORTS_DIR)/3_boundary_cells.rpt
if { ![file readable $place_list] } {
  lappend failures "no list of boundary-scan cells ($place_list)"
} else {
  set handle [open $place_list]
  set placed_cells [lrange [split [string trim [read $handle]] "\n"] 1 end]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set boundary_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first u_core.u_boundary. $name] == 0 } {
      dict lappend boundary_insts [regsub {\.[^.]+$} $name ""] $inst
    }
  }
  set handle [open $boundary_report w]
  puts $handle [format "%-48s %-36s %12s" cell pad_pin distance_um]
  foreach line $placed_cells {
    regexp {^(\S+)\s+(\S+)\s+(\S+)} $line match prefix edge pad_pin
    lassign [split $pad_pin /] pad_name pin_name
    set pad_iterm [[$block findInst $pad_name] findITerm $pin_name]
    lassign [$pad_iterm getAvgXY] found pin_x pin_y
    set insts [dict get $boundary_insts $prefix]
    if { $prefix == "u_core.u_boundary.u_cell_spec_clk" } {
      lappend insts [$block findInst u_core.u_boundary.u_spec_clk_tap]
    }
    set distance 0
    foreach inst $insts {
      set box [$inst getBBox]
      set distance [expr { max($distance, abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                                          + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) }]
    }
    if { $pin_name == "p2c" } {
      set anchor [$block findInst $prefix.u_tap]
      if { [[$anchor findITerm A] getNet] != [$pad_iterm getNet] } {
        lappend failures "[$anchor getName] is not on the core-side net of $pad_name"
      }
    } else {
      set anchor [$block findInst $prefix.u_mux]
      if { [[$anchor findITerm X] getNet] != [$pad_iterm getNet] } {
        lappend failures "[$anchor getName] is not the last cell before $pad_name/$pin_name"
      }
    }
    puts $handle [format "%-48s %-36s %12.1f" $prefix $pad_pin [expr { $distance / double($dbu) }]]
  }
  close $handle
}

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
