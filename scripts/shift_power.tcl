# SETTINGS
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set odb_file [file normalize [setting EFP_ODB $root/build/efp_chip/results/6_final.odb]]
set parasitics [setting EFP_PARASITICS [file rootname $odb_file].spef]
set report_dir [file normalize [setting EFP_REPORT_DIR $root/build/efp_chip/reports]]
set activity_file [file normalize [setting EFP_ACTIVITY $root/build/efp_chip/checks/workload/workload.vcd]]
set activity_scope [setting EFP_ACTIVITY_SCOPE TOP/efp_tb/dut]
set mode [setting EFP_MODE ""]

set supply 1.08                       ;# V, slow corner
set nominal 1.2                       ;# V
set margin 1.25                       ;# on the worse mode's drop
set limit_pct 2.0                     ;# per rail, at that margin
set annotated_min 0.95                ;# share of the cell outputs that the VCD must annotate
set modes {func shift}
set periods {func 9.708 shift 40.0}   ;# ns, clk_core

proc read_results { path } {
  if { ![file readable $path] } {
    error "No results in $path."
  }
  set handle [open $path]
  set results [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    regexp {^(\S+)\s*(.*)$} $line -> key value
    dict set results $key $value
  }
  close $handle
  return $results
}

proc result { results mode key } {
  if { ![dict exists $results $key] || [dict get $results $key] == "" } {
    error "The $mode results hold no $key."
  }
  return [dict get $results $key]
}

# SUMMARY
# Each mode needs its own constraints and activities, so it runs in an openroad session of its
# own, and this session compares their results.
if { $mode == "" } {
  file mkdir $report_dir
  set summary {}
  foreach mode $modes {
    set log $report_dir/shift_power_$mode.log
    file delete -force $report_dir/shift_power_$mode.results
    set ::env(EFP_MODE) $mode
    if { [catch { exec openroad -exit -threads 2 $script >& $log } message] } {
      error "The $mode session failed, see $log."
    }
    dict set summary $mode [read_results $report_dir/shift_power_$mode.results]
  }

  puts ""
  puts "Static IR drop of [file tail $odb_file], slow corner, parasitics [file tail $parasitics]"
  foreach mode $modes {
    puts "$mode: [result [dict get $summary $mode] $mode activity]"
  }
  puts ""
  puts [format "%-6s %9s %9s %8s %4s %9s %8s  %s" mode "power mW" "macro mW" "pads mW" rail "drop mV" \
    "% 1.08 V" "worst at"]
  set worst [dict create]
  foreach mode $modes {
    set results [dict get $summary $mode]
    set power [result $results $mode core_mw]
    set macro [result $results $mode macro_mw]
    set pads [result $results $mode pad_mw]
    foreach rail {VDD VSS} {
      set drop [result $results $mode drop_${rail}_mv]
      set where [result $results $mode worst_$rail]
      if { ![string is double -strict $drop] || ![string is double -strict $power] } {
        error "Unparsed $mode figures: power '$power', $rail drop '$drop'."
      }
      if { ![dict exists $worst $rail] || $drop > [lindex [dict get $worst $rail] 1] } {
        dict set worst $rail [list $mode $drop]
      }
      puts [format "%-6s %9.2f %9.2f %8.2f %4s %9.2f %8.2f  %s" $mode $power $macro $pads $rail $drop \
        [expr { $drop / $supply / 10 }] $where]
    }
  }

  # Each rail is judged at the margin on the worse of the two modes' drops.
  puts ""
  puts [format "Limit %.1f%% of the %.2f V supply (%.1f mV) per rail at %.2f times the worse mode's drop" \
    $limit_pct $supply [expr { $limit_pct * $supply * 10 }] $margin]
  puts [format "%-4s %-6s %9s %9s %8s %8s %6s" rail mode "drop mV" "x$margin mV" "% 1.2 V" "% 1.08 V" result]
  set failed 0
  set worst_pct 0.0
  foreach rail {VDD VSS} {
    lassign [dict get $worst $rail] mode drop
    set scaled [expr { $drop * $margin }]
    set of_supply [expr { $scaled / $supply / 10 }]
    set worst_pct [expr { max($worst_pct, $of_supply) }]
    set verdict pass
    if { $of_supply > $limit_pct } {
      set verdict FAIL
      set failed 1
    }
    puts [format "%-4s %-6s %9.2f %9.2f %8.2f %8.2f %6s" $rail $mode $drop $scaled \
      [expr { $scaled / $nominal / 10 }] $of_supply $verdict]
  }

  # SRAM SHARE
  # The macro's clock pin draws its access energy, which the Liberty gives per port for a read and
  # for a write. Full rate reads on port A and writes on port B of every macro in every cycle.
  set results [dict get $summary func]
  set macros [result $results func macros]
  set frequency [expr { 1.0e3 / [dict get $periods func] }]
  set read_pj [result $results func read_pj]
  set write_pj [result $results func write_pj]
  set full_mw [expr { $macros * ($read_pj + $write_pj) * $frequency / 1000.0 }]
  set macro [result $results func macro_mw]
  set implied [expr { $macro * 1000.0 / (($read_pj + $write_pj) * $frequency) }]
  puts ""
  puts [format "SRAM in func: %.2f mW of %.2f mW (%.1f%%)" $macro [result $results func core_mw] \
    [expr { 100.0 * $macro / [result $results func core_mw] }]]
  puts [format "Liberty, slow corner: %.1f pJ a read, %.1f pJ a write, so %d macros reading and writing\
    every cycle at %.1f MHz draw %.1f mW" $read_pj $write_pj $macros $frequency $full_mw]
  puts [format "The func SRAM power is %.2f reads and writes per cycle at that energy (full rate %d)" \
    $implied $macros]
  puts [format "From the VCD's enable duties: %.2f reads and %.2f writes per cycle" \
    [result $results func reads_per_cycle] [result $results func writes_per_cycle]]
  puts ""
  puts [format "Worst drop %.2f%% of %.2f V against %.1f%%" $worst_pct $supply $limit_pct]
  exit $failed
}

# LIBRARIES AND DESIGN
if { [lsearch -exact $modes $mode] < 0 } {
  error "EFP_MODE is $mode, but only $modes are known."
}
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set sdc_file $root/constraints/efp_chip_$mode.sdc
foreach file [concat $libs [list $tech_lef $odb_file $sdc_file]] {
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
  error "Cannot read $parasitics (set EFP_PARASITICS to placement for estimates)."
}

# Clocks are propagated as on a built tree, so that the clock pins see the slews of the real
# clock nets.
set ::clock_tree_built 1
read_sdc $sdc_file

set clock [get_clocks -quiet clk_core]
if { $clock == "" } {
  error "$sdc_file defines no clk_core."
}
set period [get_property $clock period]
if { abs($period - [dict get $periods $mode]) > 0.001 } {
  error "clk_core is $period ns in $sdc_file, not [dict get $periods $mode] ns."
}

# MACROS
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0 } {
    lappend macro_masters [$master getName]
  }
}
set macros {}
foreach master $macro_masters {
  set macros [concat $macros [get_cells -hierarchical -filter "ref_name == $master"]]
}
if { [llength $macros] == 0 } {
  error "No macros in $odb_file."
}

proc hold_pins { cells pin_duty } {
  foreach { pin duty } $pin_duty {
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
    if { [llength $pins] != [llength $cells] } {
      error "Found [llength $pins] $pin pins on [llength $cells] macros."
    }
    set_power_activity -pins $pins -density 0 -duty $duty
  }
}

# ACTIVITY
if { $mode == "func" } {
  # Full-rate acquisition: the bench's workload on the final netlist, traced over its full-rate
  # window alone. Pins that the VCD leaves out take activity carried through the logic.
  if { ![file readable $activity_file] } {
    error "Cannot read $activity_file (scripts/workload_sim.py writes it)."
  }

  # The trace's first and last time steps give the window it covers.
  set handle [open $activity_file]
  set from ""
  set unit ""
  while { $from == "" && [gets $handle line] >= 0 } {
    regexp {^\s*\$timescale\s+(\S+)\s+\$end} $line -> unit
    regexp {^#(\d+)$} $line -> from
  }
  if { $unit != "1ps" } {
    error "[file tail $activity_file] has the time unit '$unit', not 1ps."
  }
  seek $handle [expr { max(0, [file size $activity_file] - 65536) }]
  set to ""
  foreach line [split [read $handle] "\n"] {
    regexp {^#(\d+)$} $line -> to
  }
  close $handle
  if { $from == "" || $to == "" || $to <= $from } {
    error "[file tail $activity_file] holds no time steps."
  }
  read_vcd -scope $activity_scope $activity_file

  # Only the cells' outputs are traced, since every load pin takes its driver's activity, so the
  # share of annotated output pins is the measure of the trace.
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
  set pins [llength $outputs]
  puts [format "%s annotates %d of %d cell output pins and %d pins in all" [file tail $activity_file] \
    $annotated $pins [dict size $annotated_pins]]
  if { $pins == 0 || $annotated < $annotated_min * $pins } {
    error "[file tail $activity_file] annotates $annotated of $pins cell output pins,\
      under [expr { 100 * $annotated_min }]%."
  }

  # Reads and writes per cycle, as the power model sees them: each enable's share of time high.
  proc duty { pin } {
    set activity [get_property $pin activity]
    if { [lsearch -exact {vcd propagated} [lindex $activity 2]] < 0 } {
      error "[get_full_name $pin] takes no activity from the VCD ($activity)."
    }
    return [lindex $activity 1]
  }
  set reads 0.0
  set writes 0.0
  foreach macro $macros {
    foreach port {A B} {
      set enable [duty [get_pins -of_objects $macro -filter "lib_pin_name == ${port}_MEN"]]
      set read [duty [get_pins -of_objects $macro -filter "lib_pin_name == ${port}_REN"]]
      set write [duty [get_pins -of_objects $macro -filter "lib_pin_name == ${port}_WEN"]]
      set reads [expr { $reads + $enable * $read * (1 - $write) }]
      set writes [expr { $writes + $enable * $write * (1 - $read) }]
    }
  }
  set activity [format "%s from %s, %.1f to %.1f ns, %d of %d cell outputs annotated" [file tail $activity_file] \
    $activity_scope [expr { $from / 1000.0 }] [expr { $to / 1000.0 }] $annotated $pins]
} else {
  # Shift: every flip-flop and lockup latch on a chain takes new random data, which changes in
  # half the cycles, so its output makes 0.5 transitions per clk_core period. The scan inputs do
  # the same, the other inputs are held, and the macros are deselected.
  # Scan flip-flops are told by their scan data pin, since the clock gates have a scan enable too.
  set density [expr { 0.5 / $period }]
  set scan_masters {}
  set scan_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm SCD] != "NULL" } {
      incr scan_count
      if { [lsearch -exact $scan_masters [$master getName]] < 0 } {
        lappend scan_masters [$master getName]
      }
    }
  }
  set scan_flops {}
  foreach master $scan_masters {
    set scan_flops [concat $scan_flops [get_cells -hierarchical -filter "ref_name == $master"]]
  }
  set lockups [get_cells -quiet -filter "ref_name =~ sg13g2_dllrq_*" scan_lockup_*]
  if { $scan_count == 0 || [llength $scan_flops] != $scan_count } {
    error "Found [llength $scan_flops] scan flip-flops in the timing graph for $scan_count in the database."
  }
  set chain_cells [concat $scan_flops $lockups]
  set chain_outputs [get_pins -of_objects $chain_cells -filter "direction == output"]
  set_power_activity -pins $chain_outputs -density $density -duty 0.5
  set readback [lindex [get_property [lindex $chain_outputs 0] activity] 0]
  if { abs([sta::time_ui_sta $readback] * $period - 0.5) > 0.005 } {
    error "[get_full_name [lindex $chain_outputs 0]] reads back $readback transitions per second."
  }
  set_power_activity -input -density 0 -duty 0.5
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set_power_activity -input_ports [get_ports "adc_data\[$bit\]"] -density $density -duty 0.5
  }
  hold_pins $macros {A_MEN 0 B_MEN 0 A_BIST_MEN 0 B_BIST_MEN 0}
  set activity "[llength $scan_flops] scan flip-flops and [llength $lockups] lockup latches at 0.5\
    transitions per cycle, macros deselected"
}

# PAD OUTPUTS
# Output pads drive the board load from IOVDD, so their board side is held still, and that
# load's switching stays out of the core rails.
set board_pins {}
foreach port [all_outputs] {
  set net [get_nets [get_full_name $port]]
  set board_pins [concat $board_pins [get_pins -of_objects $net -filter "direction != input"]]
}
if { [llength $board_pins] != [llength [all_outputs]] } {
  error "Found [llength $board_pins] pad pins for [llength [all_outputs]] output ports."
}
set_power_activity -pins $board_pins -density 0 -duty 0.5

# POWER
file mkdir $report_dir
report_power > $report_dir/shift_power_$mode.power.rpt
sta::redirect_string_begin
report_power -format json -digits 6
set power_json [sta::redirect_string_end]
foreach group {Total Pad Macro} {
  if { ![regexp "\"$group\": \{\[^\}\]*\"total\": (\[0-9.eE+-\]+)" $power_json -> watts] } {
    error "No $group power in the power report."
  }
  dict set power $group [expr { $watts * 1000 }]
}

# KIT RESISTANCES
# The database holds the flow's estimation values for Metal1 to Metal5 and the vias, which differ
# from the kit's by up to ten times, so the grid is solved with the technology LEF's values.
set handle [open $tech_lef]
set layer ""
set sheet [dict create]
set cut [dict create]
while { [gets $handle line] >= 0 } {
  if { [regexp {^LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { $layer != "" && [regexp "^END\\s+$layer\\s*$" $line] } {
    set layer ""
  } elseif { $layer != "" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value] } {
    dict set sheet $layer $value
  } elseif { $layer != "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> value] } {
    dict set cut $layer $value
  }
}
close $handle
set tech [ord::get_db_tech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if { ![dict exists $sheet $name] } {
    error "No sheet resistance for $name in $tech_lef."
  }
  set width [expr { double([[$tech findLayer $name] getWidth]) / [$block getDbUnitsPerMicron] }]
  set_layer_rc -layer $name -resistance [expr { [dict get $sheet $name] / $width / 1000.0 }]
}
foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if { ![dict exists $cut $name] } {
    error "No via resistance for $name in $tech_lef."
  }
  set_layer_rc -via $name -resistance [expr { [dict get $cut $name] / 1000.0 }]
}

# SUPPLY PADS
# Each rail is fed at the bond pads of its own core supply pads, which are the net's block pins on
# the top layer of its grid, so that the pad straps and their via cuts carry the rail's current.
# The solver joins a source square only to nodes on the net's top layer, or to the nearest one when
# the square holds none, so a source placed over a strap on a lower layer feeds the ring instead.
proc pad_sources { block net_name master volts path } {
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set top_level [expr { max($top_level, [[$box getTechLayer] getRoutingLevel]) }]
      }
    }
  }
  set handle [open $path w]
  set pads 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set pad [$inst getBBox]
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [$box isVia] || [[$box getTechLayer] getRoutingLevel] != $top_level } {
            continue
          }
          if { [$box xMax] < [$pad xMin] || [$box xMin] > [$pad xMax] || [$box yMax] < [$pad yMin] ||
               [$box yMin] > [$pad yMax] } {
            continue
          }
          lappend pins $box
        }
      }
    }
    if { [llength $pins] == 0 } {
      error "[$inst getName] has no $net_name pin on the top layer of the grid."
    }

    # The solver takes square sources, so a pin is tiled with squares of its short side.
    foreach box $pins {
      set width [$box getDX]
      set height [$box getDY]
      set side [expr { min($width, $height) }]
      set count [expr { int(ceil(double(max($width, $height)) / $side)) }]
      for { set i 0 } { $i < $count } { incr i } {
        set along [expr { $count == 1 ? 0.5 : double($i) / ($count - 1) }]
        if { $width >= $height } {
          set x [expr { [$box xMin] + $side / 2.0 + $along * ($width - $side) }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
        } else {
          set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
          set y [expr { [$box yMin] + $side / 2.0 + $along * ($height - $side) }]
        }
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr { $x / $dbu }] [expr { $y / $dbu }] \
          [expr { double($side) / $dbu }] $volts]
      }
    }
    incr pads
  }
  close $handle
  if { $pads == 0 } {
    error "No $master pads in the pad ring."
  }
  return $pads
}

# SRAM ACCESS ENERGY
# Port A's clock pin carries the energy of a read and of a write at the corner's Liberty.
proc access_energy { liberty } {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first "pin(A_CLK)" $text]
  set end [string first "bus(A_DIN)" $text $start]
  if { $start < 0 || $end < 0 } {
    error "No A_CLK pin in $liberty."
  }
  set energy [dict create]
  set pattern {when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.]+)\)}
  foreach { -> when value } [regexp -all -inline $pattern [string range $text $start $end]] {
    dict set energy [string map {" " ""} $when] $value
  }
  foreach key {A_MEN&!A_WEN&A_REN A_MEN&A_WEN&!A_REN} {
    if { ![dict exists $energy $key] } {
      error "No A_CLK rise energy when $key in $liberty."
    }
  }
  return [list [dict get $energy A_MEN&!A_WEN&A_REN] [dict get $energy A_MEN&A_WEN&!A_REN]]
}

# STATIC IR DROP
set results_file [open $report_dir/shift_power_$mode.results w]
puts $results_file "activity $activity"
puts $results_file [format "core_mw %.3f" [expr { [dict get $power Total] - [dict get $power Pad] }]]
puts $results_file [format "pad_mw %.3f" [dict get $power Pad]]
puts $results_file [format "macro_mw %.3f" [dict get $power Macro]]
puts $results_file "macros [llength $macros]"
if { $mode == "func" } {
  puts $results_file [format "reads_per_cycle %.3f" $reads]
  puts $results_file [format "writes_per_cycle %.3f" $writes]
  lassign [access_energy [lindex $libs 1]] read_pj write_pj
  puts $results_file [format "read_pj %.4f" $read_pj]
  puts $results_file [format "write_pj %.4f" $write_pj]
}
foreach { rail master volts } [list VDD sg13g2_IOPadVdd $supply VSS sg13g2_IOPadVss 0.0] {
  set sources $report_dir/shift_power_$mode.$rail.vsrc
  set voltages $report_dir/shift_power_$mode.$rail.voltage.csv
  set pads [pad_sources $block $rail $master $volts $sources]
  utl::redirectStringBegin
  analyze_power_grid -net $rail -vsrc $sources -voltage_file $voltages
  set grid_report [utl::redirectStringEnd]
  puts $grid_report
  if { ![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $grid_report -> drop] } {
    error "No worst-case drop in the $rail report."
  }

  # Worst cell pin, for where the drop sits. Filler cells only mark a place, so they are passed by.
  set handle [open $voltages]
  gets $handle
  set worst ""
  while { [gets $handle line] >= 0 } {
    lassign [split $line ","] name terminal layer x y volts_at
    set drop_at [expr { $rail == "VDD" ? $supply - $volts_at : $volts_at }]
    if { $worst != "" && $drop_at <= [lindex $worst 0] } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst != "NULL" && [[$inst getMaster] isFiller] } {
      continue
    }
    set worst [list $drop_at $name $x $y]
  }
  close $handle
  if { $worst == "" } {
    error "No cell voltages in $voltages."
  }
  lassign $worst drop_at name x y
  puts $results_file [format "drop_%s_mv %.3f" $rail [expr { $drop * 1000 }]]
  puts $results_file [format "worst_%s %s (%.0f, %.0f um) from %d pads" $rail $name $x $y $pads]
}
close $results_file
