# SETTINGS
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
set corner [setting EFP_CORNER slow]

# LIBRARIES
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit_lib/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
      $kit_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  }
  fast {
    set libs [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit_lib/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit_lib/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  }
  default {
    error "EFP_CORNER is $corner, but only slow and fast are known."
  }
}
foreach file [concat $libs [list $odb_file $sdc_file]] {
  if { ![file readable $file] } {
    error "Cannot read $file."
  }
}
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
read_db $odb_file
if { $parasitics == "placement" } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} elseif { [file readable $parasitics] } {
  read_spef $parasitics
} else {
  error "Cannot read $parasitics (set EFP_PARASITICS to placement for estimates)."
}

# Insertion delay is a propagated figure, so the constraints are read as on a built tree. On a
# database without a tree the arrivals are those over the bare clock nets.
set ::clock_tree_built 1
read_sdc $sdc_file

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_instances {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macro_instances [$inst getName]
    if { [lsearch -exact $macro_masters [$master getName]] < 0 } {
      lappend macro_masters [$master getName]
    }
  } elseif { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
if { $core_area <= 0 || $cell_count == 0 } {
  error "No core area or no standard cells in $odb_file."
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

# CLOCK ARRIVALS
# Each register clock pin gives the late arrival of its rising edge, less the time of the source
# edge that brings it. A pin on an inverted branch sees the falling source edge rise, which shows
# as a fall arrival earlier than the rise arrival.
proc latencies { clock pins } {
  set name [get_name $clock]
  lassign [sta::Clock_waveform $clock] rise_edge fall_edge
  set rise_edge [sta::time_sta_ui $rise_edge]
  set fall_edge [sta::time_sta_ui $fall_edge]
  set result {}
  foreach pin $pins {
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend clocks [get_name $pin_clock]
    }
    if { [lsearch -exact $clocks $name] < 0 } {
      continue
    }
    if { [llength $clocks] > 1 } {
      error "[get_full_name $pin] carries $clocks, so its $name arrival cannot be told apart."
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
      error "No $name arrival at [get_full_name $pin] (rise '$rise', fall '$fall')."
    }
    set edge [expr { $fall > $rise ? $rise_edge : $fall_edge }]
    lappend result [expr { $rise - $edge }]
  }
  return $result
}

proc spread { label values } {
  if { [llength $values] == 0 } {
    error "No clock pins found for $label."
  }
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc summary { label values { width 16 } } {
  lassign [spread $label $values] count low mean high
  return [format "%-*s %9d %8.3f %8.3f %8.3f %8.3f" $width $label $count $low $mean $high \
    [expr { $high - $low }]]
}

set rows {}
foreach name {clk_core clk_adc clk_tck clk_spec} {
  set clock [get_clocks -quiet $name]
  if { $clock == "" } {
    error "$sdc_file defines no clock $name."
  }
  lappend rows [summary $name [latencies $clock [all_registers -clock $clock -clock_pins]]]
}

# The macros' clock pins are kept apart from the registers, since the tree gives them a lead.
set macro_pins {}
foreach master $macro_masters {
  set cells [get_cells -hierarchical -filter "ref_name == $master"]
  set macro_pins [concat $macro_pins [get_pins -of_objects $cells -filter "direction == input"]]
}
lappend rows [summary "clk_core macros" [latencies [get_clocks clk_core] $macro_pins]]

# CLK_CORE BRANCHES
# Each clock pin is followed up the tree through buffers, inverters and delay cells to the first
# other cell, which is a clock gate on a gated branch and the clock pad on the free-running tree.
proc tree_root { iterm } {
  set path {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      return [list $inst $path]
    }
    lappend path [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $path]
}

proc plain_name { name } {
  return [string map {\\ ""} [regsub {^u_core\.} $name ""]]
}

set core_clock [get_clocks clk_core]
set branch_pins [dict create]
set gate_names [dict create]
set lead_pins {}
set seen [dict create]
foreach pin [concat [all_registers -clock $core_clock -clock_pins] $macro_pins] {
  if { [dict exists $seen [get_full_name $pin]] } {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [tree_root $iterm] root path
  if { $root != "" && [string match sg13g2_*lgcp* [[$root getMaster] getName]] } {
    set branch "[plain_name [regsub {\.u_clock_gate\.u_gate$} [$root getName] ""]] gclk"
    dict set gate_names $branch [$root getName]
  } elseif { [[$inst getMaster] isBlock] } {
    set branch "free macro clock pins"
  } elseif { [string match "*.u_sram.*" [$inst getName]] } {
    set branch "free u_sram registers"
  } else {
    set branch "free register tree"
  }
  dict lappend branch_pins $branch $pin
  if { [lsearch -glob $path sram_lead_buf_*] >= 0 } {
    lappend lead_pins $pin
  }
}
set lead_inputs {}
foreach cell [get_cells -quiet sram_lead_buf_*] {
  lappend lead_inputs [get_pins -of_objects $cell -filter "direction == input"]
}

# Rows go free-running first, then the gated branches by unit and bank, with each bank unit's
# branches also taken together.
set branches [lsort -dictionary [dict keys $branch_pins]]
set free {}
foreach name {"free register tree" "free u_sram registers" "free macro clock pins"} {
  if { [dict exists $branch_pins $name] } {
    lappend free $name
  }
}
set gated {}
foreach pattern {*u_readout* *u_mbist* *u_accum* *u_collar* *} {
  foreach branch [lsearch -all -inline -glob $branches "$pattern gclk"] {
    if { [lsearch -exact $gated $branch] < 0 } {
      lappend gated $branch
    }
  }
}
if { [llength $gated] == 0 || [llength $free] == 0 } {
  error "Found gated branches {$gated} and free-running groups {$free} on clk_core."
}
set branch_rows {}
foreach branch [concat $free $gated] {
  lappend branch_rows [summary $branch [latencies $core_clock [dict get $branch_pins $branch]] 32]
}
foreach unit {u_accum u_collar} {
  set pins {}
  foreach branch [lsearch -all -inline -glob $gated "*.$unit gclk"] {
    set pins [concat $pins [dict get $branch_pins $branch]]
  }
  lappend branch_rows [summary "all $unit gclk" [latencies $core_clock $pins] 32]
}
if { [llength $lead_pins] > 0 } {
  lappend branch_rows [summary "after sram_lead_buf" [latencies $core_clock $lead_pins] 32]
  lappend branch_rows [summary "sram_lead_buf inputs" [latencies $core_clock $lead_inputs] 32]
}

# Gate arrival against the spread below each gate
set gate_rows {}
foreach branch $gated {
  set gate_pin [get_pins "[dict get $gate_names $branch]/CLK"]
  set gate_arrival [lindex [latencies $core_clock $gate_pin] 0]
  if { $gate_arrival == "" } {
    error "No clk_core arrival at [get_full_name $gate_pin]."
  }
  set below {}
  foreach latency [latencies $core_clock [dict get $branch_pins $branch]] {
    lappend below [expr { $latency - $gate_arrival }]
  }
  lassign [spread $branch $below] count low mean high
  lappend gate_rows [format "%-32s %8.3f %9d %8.3f %8.3f %8.3f" $branch $gate_arrival $count $low $mean $high]
}

# REPORT
puts ""
puts "Clock report of [file tail $odb_file], corner $corner, parasitics [file tail $parasitics],\
  constraints [file tail $sdc_file]"
puts [format "Utilization %.2f%% (cells %.0f um2 in %d, macros %.0f um2 in %d, core %.0f um2)" \
  $utilization $cell_area $cell_count $macro_area [llength $macro_instances] $core_area]
puts ""
puts [format "%-16s %9s %8s %8s %8s %8s" clock "pins" "min ns" "mean ns" "max ns" "skew ns"]
foreach row $rows {
  puts $row
}

puts ""
puts "clk_core insertion by branch"
puts [format "%-32s %9s %8s %8s %8s %8s" branch "pins" "min ns" "mean ns" "max ns" "skew ns"]
foreach row $branch_rows {
  puts $row
}
puts ""
puts "Gated branches: arrival at the gate's clock pin and delay from the gate to its leaves"
puts [format "%-32s %8s %9s %8s %8s %8s" branch "gate ns" "leaves" "min ns" "mean ns" "max ns"]
foreach row $gate_rows {
  puts $row
}
