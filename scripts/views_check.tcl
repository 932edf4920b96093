# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/views_libraries.tcl

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set views_dir [setting EFP_VIEWS_DIR $root/build/efp_chip/views]
set part [setting EFP_PART netlist]
set corner [setting EFP_CORNER slow]
set mode [setting EFP_MODE ""]

# ABSTRACT AND MODELS
# The abstract is read over the technology LEF, and each corner's model into a session that
# has it alone, so that a pin missing on either side is reported.
if { $part == "abstract" } {
  read_lef [lindex [kit_lefs] 0]
  read_lef $views_dir/efp_chip.lef
  read_liberty $views_dir/efp_chip_$corner.lib
  set master [[ord::get_db] findMaster efp_chip]
  set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  set lib_names [lmap pin [get_lib_pins efp_chip_$corner/efp_chip/*] { get_name $pin }]
  set lib_pins {}
  foreach name $lib_names {
    if { [lsearch -glob $lib_names "$name\\\[*"] < 0 } {
      lappend lib_pins $name
    }
  }
  set lib_pins [lsort $lib_pins]
  puts "ABSTRACT lef_pins [llength $lef_pins] lib_pins [llength $lib_pins]"
  foreach name $lef_pins {
    if { [lsearch -exact $lib_pins $name] < 0 } {
      puts "MISMATCH $name is in the LEF abstract but not in efp_chip_$corner.lib"
    }
  }
  foreach name $lib_pins {
    if { [lsearch -exact $lef_pins $name] < 0 } {
      puts "MISMATCH $name is in efp_chip_$corner.lib but not in the LEF abstract"
    }
  }
  puts "SESSION DONE"
  exit
}

# NETLIST
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $views_dir/efp_chip.v
link_design efp_chip

set unmodelled 0
foreach inst [get_cells *] {
  if { [get_property $inst liberty_cell] == "" } {
    puts "UNMODELLED [get_full_name $inst] ([get_property $inst ref_name])"
    incr unmodelled
  }
}
puts "NETLIST instances [llength [get_cells *]] ports [llength [get_ports *]] unmodelled $unmodelled"

# CONSTRAINTS
if { $mode != "" } {
  set ::clock_tree_built 1
  if { $part == "nominal" } {
    read_sdc_without_drivers $views_dir/efp_chip_$mode.sdc $views_dir/logs/nominal_$mode.sdc
  } else {
    read_sdc $views_dir/efp_chip_$mode.sdc
  }
  puts "CONSTRAINTS $mode clocks [llength [all_clocks]]"
}

# PARASITICS
if { $part == "nominal" } {
  read_spef $views_dir/efp_chip_$corner.spef
}
if { $part == "parasitics" } {
  read_spef $views_dir/efp_chip_$corner.spef
  report_parasitic_annotation -report_unannotated

  # A pad meets its bond pad and port by abutment, so those nets have no wire, the clock
  # tree's dummy loads drive no net, and the unused tie of each revision ID pair drives a net
  # with no load and no port, which has no wire either. Only these may go without parasitics.
  foreach port [get_ports *] {
    puts "WIRELESS [get_full_name $port]"
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*"] -filter "name == pad"] {
    puts "WIRELESS [get_full_name $pin]"
  }
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { [lsearch -exact {"" NULL} $net] >= 0 } {
      puts "WIRELESS [get_full_name $pin]"
    } elseif { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
               && [llength [get_ports -quiet -of_objects $net]] == 0 } {
      puts "WIRELESS [get_full_name $pin]"
    }
  }
}

# PORT TIMING
# Worst slack of every path that starts at an ADC input or ends at a spectrum output, at the
# pins, for comparison with the sign-off and with the model. A port's paths can fall in several
# path groups (a scan data pin behind a max_delay beside the clk_adc capture), and the search
# lists them group by group, so they are sorted by slack before the first is taken.
if { $part == "parasitics" && $mode != "" } {
  foreach port [get_ports {adc_data[*]}] {
    foreach kind {max min} {
      set path [lindex [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
      if { [llength $path] > 0 } {
        puts [format "PORT %s %s %.4f %s" [get_full_name $port] $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  foreach port [get_ports {spec_data[*] spec_valid}] {
    foreach kind {max min} {
      set path [lindex [find_timing_paths -to $port -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
      if { [llength $path] > 0 } {
        puts [format "PORT %s %s %.4f %s" [get_full_name $port] $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}

# NOMINAL ADC CAPTURE
# Without the derates and the board driver, as the model is made, into every register on adc_clk.
# The receiver's falling-edge registers are rising-edge flops on the inverted clock, so they are
# told by name.
if { $part == "nominal" && $mode != "" } {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type 1.0
    set_timing_derate -late $type 1.0
  }
  foreach port [get_ports {adc_data[*]}] {
    foreach kind {max min} {
      set worst [dict create]
      foreach path [find_timing_paths -from $port -path_delay $kind -group_path_count 20] {
        if { [get_name [get_property $path endpoint_clock]] != "clk_adc" } {
          continue
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        set edge rising
        if { [string match *u_adc_rx.fall_q* $endpoint] } {
          set edge falling
        }
        puts "CAPTURE $endpoint $edge"
        set slack [get_property $path slack]
        if { ![dict exists $worst $edge] || $slack < [dict get $worst $edge] } {
          dict set worst $edge $slack
        }
      }
      dict for {edge slack} $worst {
        puts [format "NOMINAL %s %s %s %.4f" [get_full_name $port] $kind $edge $slack]
      }
    }
  }
}
puts "SESSION DONE"
