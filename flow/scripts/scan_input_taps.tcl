# SCAN INPUT TAPS
# Scan data enters on the ADC pads, whose outputs hold repair delays by about
# 3 ns for the capture registers. The first flop of each chain sat behind those
# delay cells, which left its functional bound from the pad at +0.029 ns on
# route 5. Where that flop runs on clk_core, its scan data pin is moved back
# onto the pad's own net, through a buffer beside the pad so that the long
# wire to the flop does not slow the pad's output: the path crosses from
# clk_adc and has no hold check in the functional modes, and in shift mode
# the tester's 5 ns hold time covers it. A first flop on clk_adc keeps the
# delay cells, since the functional modes check its hold against the pad.
# Buffers left driving nothing are removed.
set tap_block [ord::get_db_block]
set tap_moved 0
foreach tap_port [lsort -dictionary [lmap port [get_ports adc_data*] { get_full_name $port }]] {
  set tap_pad ""
  foreach iterm [[[$tap_block findBTerm $tap_port] getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      set tap_pad [$iterm getInst]
    }
  }
  if { $tap_pad == "" } {
    utl::error FLW 980 "No pad drives the core side of $tap_port."
  }
  set pad_net [[$tap_pad findITerm p2c] getNet]

  # Loads behind buffers and delay cells, with whether a delay cell lies between
  set queue [list [list $pad_net 0]]
  set late_pins {}
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net delayed
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        set output [[$iterm getInst] findITerm X]
        if { [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] [expr { $delayed || [string match sg13g2_dlygate* $master] }]]
        }
      } elseif { $delayed && [[$iterm getMTerm] getName] == "SCD" } {
        set clock_names [lmap clock [get_property [get_pins "[[$iterm getInst] getName]/CLK"] clocks] {
          get_name $clock
        }]
        if { [lsearch -exact $clock_names clk_adc] < 0 } {
          lappend late_pins $iterm
        }
      }
    }
  }

  set tap_pins {}
  foreach iterm $late_pins {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $pad_net
    lappend tap_pins [get_pins "[[$iterm getInst] getName]/SCD"]
    incr tap_moved
    while { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if { ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] } {
        break
      }
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
  }
  if { [llength $tap_pins] > 0 } {
    lassign [[$tap_pad findITerm p2c] getAvgXY] found pad_x pad_y
    set tap_dbu [$tap_block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(EFP_SCAN_INPUT_BUFFER)] 0] \
      -net [get_nets [$pad_net getName]] -load_pins $tap_pins \
      -location [list [expr { $pad_x / double($tap_dbu) }] [expr { $pad_y / double($tap_dbu) }]] \
      -buffer_name scan_input_buf -net_name scan_input
  }
}
puts "Scan input taps: $tap_moved scan data pins moved onto their ADC pad's net"
