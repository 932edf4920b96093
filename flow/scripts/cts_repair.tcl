# FORWARDED SPECTRUM CLOCK
# The spec_clk pad takes clk_spec through its boundary-scan multiplexer, whose
# functional input and the cell's observe buffer load the clock net. The tree
# builder hangs them on a clone of the spectrum clock mux, which carries no
# generated clock, so spec_clk would lose clk_spec_out and the spectrum bus its
# reference. Both loads go back on the mux's own output through a trunk buffer
# beside the mux, and what drove them before is removed. The boundary
# multiplexer drives the pad, so no second driver stands beside it: one cost
# shift mode's spec_clk 0.30 ns and left it 0.064 ns short of the tester's
# strobe in a trial build.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spec_mux [$block findInst u_core.u_clk_spec_mux.u_mux]
set spec_net [[$spec_mux findITerm X] getNet]
set spec_pad [$block findInst u_pad_spec_clk]
set boundary_mux [[[[$spec_pad findITerm c2p] getNet] getFirstOutput] getInst]
if { ![string match *u_boundary.* [$boundary_mux getName]] } {
  utl::error FLW 970 "spec_clk is driven by [$boundary_mux getName], not its boundary-scan multiplexer."
}
set spec_loads [list [$boundary_mux findITerm A0] [[$block findInst u_core.u_boundary.u_spec_clk_tap] findITerm A]]
set old_nets {}
foreach iterm $spec_loads {
  if { [$iterm getNet] != $spec_net } {
    lappend old_nets [[$iterm getNet] getName]
  }
}
if { [llength $old_nets] > 0 } {
  foreach iterm $spec_loads {
    $iterm disconnect
  }
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set trunk_buffer [odb::dbInst_create $block $buffer_master spec_clk_trunk_buf]
  set trunk_net [odb::dbNet_create $block spec_clk_trunk]
  [$trunk_buffer findITerm A] connect $spec_net
  [$trunk_buffer findITerm X] connect $trunk_net
  foreach iterm $spec_loads {
    $iterm connect $trunk_net
  }
  $trunk_net setSigType CLOCK
  $trunk_buffer setLocation {*}[$spec_mux getLocation]
  $trunk_buffer setPlacementStatus PLACED
  while { [llength $old_nets] > 0 } {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if { $net == "NULL" } { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    set driver [$net getFirstOutput]
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver == "NULL" } { continue }
    set inst [$driver getInst]
    if { ![regexp {^(sg13g2_buf|sg13g2_mux2)} [[$inst getMaster] getName]] || ($inst == $spec_mux) } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } { lappend old_nets [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  global_connect
  puts "Spectrum clock: boundary multiplexer and observe buffer moved onto the mux output"
}

# CLOCK PAD TAPS
# The tree builder takes the boundary-scan tap buffers of clk and adc_clk for
# sinks and hangs them on leaves. They go back ahead of the trees' root
# buffers. Where repair has buffered the pad's long wire, as on clk, a tap
# takes the first buffer's output, so that the pad itself drives no more than
# before.
foreach port {clk adc_clk} {
  set pad_net [[[$block findInst u_pad_$port] findITerm p2c] getNet]
  set feed_net $pad_net
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match wire* [$inst getName]]
         && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set feed_net [[$inst findITerm X] getNet]
    }
  }
  set tap_pin [[$block findInst u_core.u_boundary.u_cell_$port.u_tap] findITerm A]
  set old_net [$tap_pin getNet]
  if { $old_net == $feed_net } {
    continue
  }
  $tap_pin disconnect
  $tap_pin connect $feed_net
  while { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  puts "Clock pad tap: u_cell_$port.u_tap moved onto [$feed_net getName]"
}

# Buffers and inverters left driving nothing, removed up the tree
proc remove_dead_buffers { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc iterm_position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc net_sinks { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  return $sinks
}

# BOUNDARY-SCAN CLOCK RING
# The tree builder spreads an H-tree over the whole core for clk_tck, although
# its boundary-scan flops lie along the pad ring. Their clock pins are moved
# onto a chain of buffers that starts beside the TAP and runs down the east
# row end, west along the south cells, up the west row end and east along the
# north cells. This is against the shift direction, so each cell is clocked no
# later than the cell that shifts into it and the shift paths hold at any
# chain delay. Each chain buffer drives a group of nearby flops and the next
# chain buffer, and repeaters bridge the stretches without cells.
set ring_master [[ord::get_db] findMaster $::env(EFP_TCK_RING_BUFFER)]
set ring_group_size $::env(EFP_TCK_RING_GROUP)
set ring_span [expr { $::env(EFP_TCK_RING_SPAN) * $dbu }]
set ring_spacing [expr { $::env(EFP_TCK_RING_SPACING) * $dbu }]

set macro_boxes {}
set south_row_bottom 1e12
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
    set south_row_bottom [expr { min($south_row_bottom, [[$inst getBBox] yMin]) }]
  }
}

# Inversions between a clock pin and the first cell up the tree that is no buffer or inverter
proc clock_inversions { iterm } {
  set inversions 0
  set net [$iterm getNet]
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_inv_} $master] } {
      incr inversions
    } elseif { ![regexp {^sg13g2_buf_} $master] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $inversions
}

# Sinks in ring order: south ones from east to west, then north ones from west to east
set south_sinks {}
set north_sinks {}
foreach inst [$block getInsts] {
  if { ![string match u_core.u_boundary.* [$inst getName]] ||
       ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [iterm_position $clock_pin] x y
  set sink [list $x $y $clock_pin [expr { [clock_inversions $clock_pin] % 2 }]]
  if { $y < $south_row_bottom } {
    lappend south_sinks $sink
  } else {
    lappend north_sinks $sink
  }
}
if { [llength $south_sinks] == 0 || [llength $north_sinks] == 0 } {
  utl::error FLW 975 "Found [llength $south_sinks] south and [llength $north_sinks] north boundary-scan flops."
}
set ring_sinks [concat [lsort -integer -decreasing -index 0 $south_sinks] [lsort -integer -index 0 $north_sinks]]

set groups {}
set group {}
foreach sink $ring_sinks {
  lassign $sink x y
  if { [llength $group] > 0 } {
    lassign [lindex $group 0] first_x first_y
    if { [llength $group] == $ring_group_size || abs($x - $first_x) + abs($y - $first_y) > $ring_span } {
      lappend groups $group
      set group {}
    }
  }
  lappend group $sink
}
lappend groups $group

# Head at the median position of the TAP's flops
set tap_x {}
set tap_y {}
foreach inst [$block getInsts] {
  if { [string match u_core.u_tap.* [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend tap_x $x
    lappend tap_y $y
  }
}
set head_x [lindex [lsort -integer $tap_x] [expr { [llength $tap_x] / 2 }]]
set head_y [lindex [lsort -integer $tap_y] [expr { [llength $tap_y] / 2 }]]

# A stretch between two chain buffers turns once, on the side where neither
# leg crosses a macro.
proc crosses_macro { boxes x1 y1 x2 y2 } {
  foreach box $boxes {
    if { max($x1, $x2) > [$box xMin] && min($x1, $x2) < [$box xMax] &&
         max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc along_stretch { x1 y1 x2 y2 boxes distance } {
  set corner_x $x2
  set corner_y $y1
  if { [crosses_macro $boxes $x1 $y1 $x2 $y1] || [crosses_macro $boxes $x2 $y1 $x2 $y2] } {
    set corner_x $x1
    set corner_y $y2
  }
  set first_leg [expr { abs($corner_x - $x1) + abs($corner_y - $y1) }]
  if { $distance <= $first_leg } {
    set fraction [expr { $distance / double($first_leg) }]
    return [list [expr { round($x1 + ($corner_x - $x1) * $fraction) }] [expr { round($y1 + ($corner_y - $y1) * $fraction) }]]
  }
  set fraction [expr { ($distance - $first_leg) / double(abs($x2 - $corner_x) + abs($y2 - $corner_y)) }]
  return [list [expr { round($corner_x + ($x2 - $corner_x) * $fraction) }] [expr { round($corner_y + ($y2 - $corner_y) * $fraction) }]]
}

# Chain stops: the head, repeaters, and each group's buffer at its centre
set stops [list [list $head_x $head_y {}]]
foreach group $groups {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr { $x + [lindex $sink 0] }]
    set y [expr { $y + [lindex $sink 1] }]
  }
  set x [expr { $x / [llength $group] }]
  set y [expr { $y / [llength $group] }]
  lassign [lindex $stops end] last_x last_y
  set length [expr { abs($x - $last_x) + abs($y - $last_y) }]
  set repeaters [expr { int(ceil($length / double($ring_spacing))) - 1 }]
  for { set index 1 } { $index <= $repeaters } { incr index } {
    set distance [expr { $length * $index / double($repeaters + 1) }]
    lappend stops [concat [along_stretch $last_x $last_y $x $y $macro_boxes $distance] [list {}]]
  }
  lappend stops [list $x $y $group]
}

# Chain from the jtag_tck pad net, capture flops moved onto it
set input_net [[[$block findInst u_pad_jtag_tck] findITerm p2c] getNet]
set old_nets [dict create]
set ring_nets {}
set index 0
foreach stop $stops {
  lassign $stop x y group
  set buffer [odb::dbInst_create $block $ring_master tck_ring_buf_$index]
  set net [odb::dbNet_create $block tck_ring_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach sink $group {
    lassign $sink sink_x sink_y clock_pin inverted
    if { !$inverted } {
      dict set old_nets [[$clock_pin getNet] getName] 1
      $clock_pin disconnect
      $clock_pin connect $net
    }
  }
  lappend ring_nets $net
  set input_net $net
  incr index
}

# Update flops
# The falling-edge update flops, which the tree clocked through clones of the
# netlist's clock inverter, drive the pins under EXTEST and load their own
# capture flop half a period later, so they need not follow the shift order.
# Each group's update flops hang on an inverter fed from the earliest ring net
# that passes within reach and has room under the fanout limit. On the last
# ring buffer, about 3 ns after the TAP at the slow corner, spi_miso missed
# its EXTEST output budget.
set ring_inverter [[ord::get_db] findMaster $::env(EFP_TCK_RING_INVERTER)]
set update_reach [expr { $::env(EFP_TCK_RING_UPDATE_REACH) * $dbu }]
set index 0
foreach stop $stops {
  lassign $stop x y group
  set update_pins {}
  foreach sink $group {
    if { [lindex $sink 3] } {
      lappend update_pins [lindex $sink 2]
    }
  }
  if { [llength $update_pins] > 0 } {
    set source [lindex $ring_nets $index]
    for { set earlier 0 } { $earlier < $index } { incr earlier } {
      lassign [lindex $stops $earlier] earlier_x earlier_y
      set candidate [lindex $ring_nets $earlier]
      if { abs($earlier_x - $x) + abs($earlier_y - $y) <= $update_reach && [net_sinks $candidate] < 8 } {
        set source $candidate
        break
      }
    }
    set inverter [odb::dbInst_create $block $ring_inverter tck_ring_inv_$index]
    set inverted_net [odb::dbNet_create $block tck_ring_inverted_$index]
    $inverted_net setSigType CLOCK
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $inverted_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    foreach clock_pin $update_pins {
      dict set old_nets [[$clock_pin getNet] getName] 1
      $clock_pin disconnect
      $clock_pin connect $inverted_net
    }
  }
  incr index
}

foreach name [dict keys $old_nets] {
  remove_dead_buffers [$block findNet $name]
}
global_connect
puts "Boundary-scan clock ring: [llength $ring_sinks] flops in [llength $groups] groups on $index buffers"

# CONSTRAINTS ON THE BUILT TREE
# The flow SDC is read again with the tree in place, so that clocks are
# propagated and the port delays follow the real latencies. SDC_FILE is no
# longer set at this step, so the path comes in its own variable.
set ::clock_tree_built 1
read_sdc $::env(EFP_FLOW_SDC)
estimate_parasitics -placement

# Pin position in dbu. A macro's clock pin lies hundreds of um from the
# macro's origin, so the pin's own shapes are used.
proc pin_position { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if { !$found } {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  }
  return [list $x $y]
}

# CLOCK PIN SLEW
# Legalizing the tree moves some buffers by a few hundred um, which leaves a
# few sinks far from their leaf driver with clock-pin slews up to 0.7 ns.
# Such pins get a buffer of their own beside them, one for each group of
# nearby pins on a net. This runs again after each round of lead buffers.
proc repair_clock_pin_slew { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $::env(EFP_CLOCK_PIN_SLEW) } {
      lassign [pin_position $pin] x y
      set key [list [get_full_name [get_nets -of_objects $pin]] [expr { $x / (40 * $dbu) }] \
        [expr { $y / (40 * $dbu) }]]
      dict lappend groups $key $pin
    }
  }
  set buffer [lindex [get_lib_cells */$::env(EFP_CLOCK_PIN_SLEW_BUFFER)] 0]
  dict for {key pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_position $pin] pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $buffer -net [get_nets [lindex $key 0]] -load_pins $pins \
      -location [list [expr { $x / $count / double($dbu) }] [expr { $y / $count / double($dbu) }]] \
      -buffer_name clock_slew_buf -net_name clock_slew
  }
  puts "Clock pin slew: [dict size $groups] buffers for pins over $::env(EFP_CLOCK_PIN_SLEW) ns"
  estimate_parasitics -placement
}

# CLOCK FANOUT
# The tree builder leaves a few branch points that drive 16 buffers, while
# the kit's Liberty limits clock nets to a fanout of 8 as well. Their loads
# are split by position between new buffers of at most 8 loads each.
proc repair_clock_fanout { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [lindex [get_lib_cells */$::env(EFP_CLOCK_FANOUT_BUFFER)] 0]
  set inserted 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr { int(ceil([llength $loads] / double($limit))) }]
    set size [expr { int(ceil([llength $loads] / double($groups))) }]
    for { set first 0 } { $first < [llength $loads] } { incr first $size } {
      set group [lrange $loads $first [expr { $first + $size - 1 }]]
      set x 0
      set y 0
      set pins {}
      foreach load $group {
        lassign $load load_x load_y name
        set x [expr { $x + $load_x }]
        set y [expr { $y + $load_y }]
        lappend pins [get_pins $name]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr { $x / $count / double($dbu) }] [expr { $y / $count / double($dbu) }]] \
        -buffer_name clock_fanout_buf -net_name clock_fanout
      incr inserted
    }
  }
  puts "Clock fanout: $inserted buffers for clock nets over $limit loads"
  estimate_parasitics -placement
}

repair_clock_fanout 8

# MACRO CLOCK PINS
# The tree builder clusters the 40 macro clock pins (A_CLK, B_CLK, A_BIST_CLK
# and B_BIST_CLK of each bank) on a tree of their own and hangs some of them
# on a leaf that serves another macro. On release 1.0 bank 5's A_CLK was
# driven from a leaf 1.5 mm away through two repeaters, while its other three
# pins sat 200 um from their leaf. At placement that wire read 0.5 ns late
# (0.2 ns once routed), so the SRAM lead below put five buffers in front of
# the bank's 260 pipeline registers, which came 0.45 ns after the rest of the
# clock domain on the routed chip. Each macro clock pin whose driver lies
# farther than EFP_MACRO_CLOCK_REACH from it is moved onto the nearest net
# that drives another clock pin of the same macro from within that reach and
# has room under the fanout limit. Repeaters and leaves left driving nothing
# are removed.
proc driver_distance { net x y } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 1e12
  }
  lassign [iterm_position $driver] driver_x driver_y
  return [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
}

set macro_reach [expr { $::env(EFP_MACRO_CLOCK_REACH) * $dbu }]
set macro_report [open $::env(REPORTS_DIR)/4_macro_clock_pins.rpt w]
puts $macro_report [format "%-44s %-11s %-30s %9s  %s" macro pin net driver_um action]
set macros [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
  [lmap cell [get_cells -quiet u_core.g_bank*.u_sram.u_macro] { sta::sta_to_db_inst $cell }]]
if { [llength $macros] == 0 } {
  utl::error FLW 974 "No SRAM macro found for the macro clock pins."
}
set moved_pins 0
foreach macro $macros {
  set clock_iterms {}
  foreach iterm [$macro getITerms] {
    if { [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" &&
         [[$iterm getNet] getSigType] == "CLOCK" } {
      lappend clock_iterms $iterm
    }
  }
  foreach iterm $clock_iterms {
    lassign [iterm_position $iterm] x y
    set net [$iterm getNet]
    set net_name [$net getName]
    set distance [driver_distance $net $x $y]
    set action none
    if { $distance > $macro_reach } {
      set chosen ""
      set chosen_distance 1e12
      foreach other $clock_iterms {
        set other_net [$other getNet]
        if { $other_net == $net } {
          continue
        }
        set other_distance [driver_distance $other_net $x $y]
        if { $other_distance <= $macro_reach && $other_distance < $chosen_distance &&
             [net_sinks $other_net] < 8 } {
          set chosen $other_net
          set chosen_distance $other_distance
        }
      }
      if { $chosen == "" } {
        set action "far, no net of this macro within reach"
      } else {
        $iterm disconnect
        $iterm connect $chosen
        remove_dead_buffers $net
        set action [format "moved to %s, driver at %.0f um" [$chosen getName] [expr { $chosen_distance / double($dbu) }]]
        incr moved_pins
      }
    }
    puts $macro_report [format "%-44s %-11s %-30s %9.0f  %s" [$macro getName] [[$iterm getMTerm] getName] \
      $net_name [expr { $distance / double($dbu) }] $action]
  }
}
close $macro_report
puts "Macro clock pins: $moved_pins moved to a net of their own macro"
estimate_parasitics -placement
repair_clock_pin_slew

# GATED BRANCHES
# The tree builder taps every clock gate at about the same depth, whatever the
# size of the subtree below it. On route 5 the readout's gated subtree, which
# spans 2.2 mm, reached its registers 0.7 ns after the free-running tree, and
# the MBIST collars' small subtrees came 0.3 ns before it. Hold repair then put
# delay cells on the paths between them, which cost setup elsewhere. Each gate
# whose registers arrive late on average is moved up the tree to a net that is
# early by about as much, and each gate whose registers arrive early gets delay
# cells in front of its clock pin, until its mean lies within the tolerance of
# the free-running registers' mean. The report gives each round's figures
# before its action.
set gate_tolerance $::env(EFP_GATE_BRANCH_TOLERANCE)
set gate_delay_cell [lindex [get_lib_cells */$::env(EFP_GATE_BRANCH_DELAY_CELL)] 0]
set gate_report [open $::env(REPORTS_DIR)/4_gated_branches.rpt w]

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc branch_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set output [$inst findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]]
      if { [$output getNet] != "NULL" } {
        set sinks [concat $sinks [branch_sinks [$output getNet]]]
      }
    } elseif { [regexp {^sg13g2_s?d[fl]} $master] } {
      lappend sinks [sta_pin $iterm]
    }
  }
  return $sinks
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Free-running clk_core registers: those under no gate and on no other clock
set gates [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
  [lmap cell [get_cells -hierarchical *u_clock_gate.u_gate] { sta::sta_to_db_inst $cell }]]
set gated_pins [dict create]
foreach inst $gates {
  set gclk_net [[$inst findITerm GCLK] getNet]
  foreach pin [branch_sinks $gclk_net] {
    dict set gated_pins [get_full_name $pin] 1
  }
}
set free_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { [dict exists $gated_pins [get_full_name $pin]] || [llength [get_property $pin clocks]] != 1 } {
    continue
  }
  if { [regexp {^sg13g2_s?d[fl]} [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]] } {
    lappend free_pins $pin
  }
}
set free_mean [mean_arrival $free_pins]
puts $gate_report [format "Free-running clk_core registers: %d, mean arrival %.3f ns" [llength $free_pins] $free_mean]

# Nets up the tree from a gate's clock pin, with the arrival at each net's loads
proc tree_ancestors { iterm } {
  set ancestors {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf)_} [[$inst getMaster] getName]] } {
      break
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    lappend ancestors [list $net [get_property [sta_pin $input] arrival_max_rise]]
  }
  return $ancestors
}

puts $gate_report [format "%-44s %8s %8s %8s %8s  %s" gate sinks clk_ns mean_ns offset_ns action]
foreach inst $gates {
  set gate [$inst getName]
  set clock_iterm [$inst findITerm CLK]
  set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
  if { [llength $sinks] == 0 } {
    utl::error FLW 973 "Clock gate $gate drives no register."
  }
  for { set round 0 } { $round < $::env(EFP_GATE_BRANCH_ROUNDS) } { incr round } {
    set clock_pin [sta_pin $clock_iterm]
    set gate_arrival [get_property $clock_pin arrival_max_rise]
    set branch_mean [mean_arrival $sinks]
    set offset [expr { $branch_mean - $free_mean }]
    set action none
    if { $offset > $gate_tolerance } {
      set wanted [expr { $gate_arrival - $offset }]
      set chosen ""
      foreach ancestor [tree_ancestors $clock_iterm] {
        lassign $ancestor net arrival
        set chosen $net
        if { $arrival <= $wanted + $gate_tolerance / 2.0 } {
          break
        }
      }
      if { $chosen == "" } {
        set action "late, no tree net above"
      } else {
        set old_net [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $chosen
        remove_dead_buffers $old_net
        set action "moved to [$chosen getName]"
      }
    } elseif { $offset < -$gate_tolerance } {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $gate_delay_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name gate_branch_dly -net_name gate_branch_clk
      set action "delay cell added"
    }
    puts $gate_report [format "%-44s %8d %8.3f %8.3f %8.3f  %s" $gate [llength $sinks] $gate_arrival \
      $branch_mean $offset $action]
    if { $action == "none" || [string match late* $action] } {
      break
    }
    estimate_parasitics -placement
  }
}
close $gate_report
repair_clock_pin_slew

# SPECTRUM BUS HOLD
# The forwarded clock reaches spec_clk through a 2 mm trunk and its pad, so at
# the fast corner it comes about 0.85 ns after the bus data at the pins. With
# both corners loaded the flow misreads the generated clocks' latency (by
# several ns) and leaves these ports alone, so a fixed delay, sized from
# single-corner timing, goes in front of each bus pad.
set delay_cell [lindex [get_lib_cells */$::env(EFP_SPEC_DELAY_CELL)] 0]
set core [$block getCoreArea]
set spec_ports [lsort -dictionary [lmap port [get_ports {spec_data[*] spec_valid}] { get_full_name $port }]]
foreach port $spec_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$pad getMaster] getName]] } {
      break
    }
  }
  set pad_box [$pad getBBox]
  set location [list [expr { ([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu }] \
                     [expr { [$core yMin] / double($dbu) + 2.0 }]]
  for { set stage 0 } { $stage < $::env(EFP_SPEC_DELAY_STAGES) } { incr stage } {
    set boundary_mux [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    set pad_pin [get_pins "[$boundary_mux getName]/A0"]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pad_pin] -load_pins $pad_pin \
      -location $location -buffer_name spec_hold_dly -net_name spec_hold
  }
}

# ADC PORT REGISTER SKEW
# Every register on a port path must lie within 0.583 ns (3% of 19.416 ns) of the
# mean clock arrival over all registers of its clock. The falling-edge
# capture registers (fall_q) sit behind their own clock mux and subtree, and
# came about 0.9 ns after the rest of the clk_adc domain on the routed
# databases. Delay cells therefore go in front of every clk_adc register that
# arrives earlier than the latest capture register did after the tree, leaf
# net by leaf net, until the domain's earliest register lies within the
# target of it. The target stays fixed: chasing the latest register, which
# moved up as its nets were split, ran away on an earlier trial.
set adc_skew_target $::env(EFP_ADC_PORT_SPREAD)
set adc_report [open $::env(REPORTS_DIR)/4_adc_port_skew.rpt w]

proc port_clock_pins { patterns } {
  set pins {}
  foreach cell [get_cells $patterns] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if { $pin != "" } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 972 "No capture register matches $patterns."
  }
  return $pins
}

# Clock network delay of clk_adc to a register, from the worst path into its
# D pin at one corner, or "" for a register with no such path. The flow SDC
# leaves test_mode free, so clk_core reaches the same pins through the test
# clock mux and is skipped. Without a corner, the worst path of some pins
# came from the fast one, and the first tree got five delay cells on
# registers that were already late.
proc port_latency { pin } {
  set data_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == D"]
  if { $data_pin == "" } {
    return ""
  }
  foreach path_end [find_timing_paths -to $data_pin -path_delay max -scenes $::env(EFP_ADC_PORT_SCENE) \
      -group_path_count 10 -endpoint_path_count 10] {
    if { [get_full_name [$path_end target_clk]] == "clk_adc" } {
      return [sta::time_sta_ui [$path_end target_clk_delay]]
    }
  }
  return ""
}

proc latency_range { pins } {
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set latency [port_latency $pin]
    if { $latency == "" } {
      continue
    }
    set latest [expr { max($latest, $latency) }]
    set earliest [expr { min($earliest, $latency) }]
  }
  return [list $earliest $latest]
}

set adc_pins [port_clock_pins {u_core.u_adc_rx.rise_q* u_core.u_adc_rx.fall_q*}]
set adc_domain [all_registers -clock clk_adc -clock_pins]
set delay_cell [lindex [get_lib_cells */$::env(EFP_ADC_PORT_DELAY_CELL)] 0]
lassign [latency_range $adc_pins] port_earliest adc_target
for { set round 0 } { $round < $::env(EFP_ADC_PORT_ROUNDS) } { incr round } {
  lassign [latency_range $adc_pins] port_earliest port_latest
  lassign [latency_range $adc_domain] domain_earliest domain_latest
  puts $adc_report [format "Round %d: capture registers %.3f to %.3f ns, %d domain registers %.3f to %.3f ns" \
    $round $port_earliest $port_latest [llength $adc_domain] $domain_earliest $domain_latest]
  if { $adc_target - $domain_earliest < $adc_skew_target } {
    break
  }
  set early_nets [dict create]
  set net_objects [dict create]
  foreach pin $adc_domain {
    set latency [port_latency $pin]
    if { $latency == "" || $latency >= $adc_target - $adc_skew_target / 2.0 } {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend early_nets [get_full_name $net] $pin
    dict set net_objects [get_full_name $net] $net
  }
  set inserted 0
  dict for {net pins} $early_nets {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_position $pin] pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $delay_cell -net [dict get $net_objects $net] -load_pins $pins \
      -location [list [expr { $x / $count / double($dbu) }] [expr { $y / $count / double($dbu) }]] \
      -buffer_name adc_skew_dly_${round}_$inserted -net_name adc_skew_clk_${round}_$inserted
    incr inserted
  }
  puts $adc_report "Round $round: $inserted delay cells inserted"
  estimate_parasitics -placement
  repair_clock_pin_slew
}
lassign [latency_range $adc_pins] port_earliest port_latest
lassign [latency_range $adc_domain] domain_earliest domain_latest
puts $adc_report [format "After %d rounds: capture registers %.3f to %.3f ns, domain %.3f to %.3f ns" \
  $round $port_earliest $port_latest $domain_earliest $domain_latest]
close $adc_report
puts [format "ADC capture registers %.3f to %.3f ns, clk_adc domain from %.3f ns" $port_earliest $port_latest \
  $domain_earliest]

# SRAM CLOCK LEAD
# The read path from the macro clock through DOUT binds the core clock, so
# the macro clock pins must lead the registers that take DOUT and the
# accumulators behind them. Where a bank's earliest such register comes less
# than the lead after its macro, a buffer is put in front of those
# registers' clock pins on their leaf net, and the bank is measured again.
set lead_target [expr { $::env(EFP_SRAM_CLOCK_LEAD) + $::env(EFP_SRAM_CLOCK_LEAD_MARGIN) }]
set lead_buffer [lindex [get_lib_cells */$::env(EFP_SRAM_CLOCK_LEAD_BUFFER)] 0]
set lead_report [open $::env(REPORTS_DIR)/4_sram_clock_lead.rpt w]

proc sram_clock_pins { bank } {
  return [get_pins -quiet "u_core.g_bank\[$bank\].u_sram.u_macro/*CLK"]
}

proc pipeline_clock_pins { bank } {
  set pins {}
  foreach pattern [list "u_core.g_bank\[$bank\].u_sram.*" "u_core.g_bank\[$bank\].u_accum.*"] {
    foreach inst [get_cells -quiet $pattern] {
      if { [regexp {^sg13g2_s?df} [[[sta::sta_to_db_inst $inst] getMaster] getName]] } {
        lappend pins [get_pins -of_objects $inst -filter "name == CLK"]
      }
    }
  }
  return $pins
}

proc latest_arrival { pins } {
  set latest -1e9
  foreach pin $pins {
    set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
  }
  return $latest
}

proc earliest_arrival { pins } {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr { min($earliest, [get_property $pin arrival_max_rise]) }]
  }
  return $earliest
}

set banks [llength [get_cells -quiet u_core.g_bank*.u_sram.u_macro]]
for { set round 0 } { $round < $::env(EFP_SRAM_CLOCK_LEAD_ROUNDS) } { incr round } {
  set inserted 0
  for { set bank 0 } { $bank < $banks } { incr bank } {
    set sram_arrival [latest_arrival [sram_clock_pins $bank]]
    set late_nets [dict create]
    foreach pin [pipeline_clock_pins $bank] {
      if { [get_property $pin arrival_max_rise] - $sram_arrival < $lead_target } {
        dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net pins} $late_nets {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [pin_position $pin] pin_x pin_y
        set x [expr { $x + $pin_x }]
        set y [expr { $y + $pin_y }]
      }
      set count [llength $pins]
      insert_buffer -buffer_cell $lead_buffer -net [get_nets $net] -load_pins $pins \
        -location [list [expr { $x / $count / double($dbu) }] [expr { $y / $count / double($dbu) }]] \
        -buffer_name sram_lead_buf_${round}_$inserted -net_name sram_lead_clk_${round}_$inserted
      incr inserted
    }
  }
  puts $lead_report "Round $round: $inserted lead buffers inserted"
  estimate_parasitics -placement
  repair_clock_pin_slew
  if { $inserted == 0 } {
    break
  }
}

# Lead per bank, slow corner (latest arrivals) and fast corner (earliest)
puts $lead_report [format "%-5s %12s %12s %10s %12s %12s %10s" bank sram_slow_ns reg_slow_ns lead_slow \
  sram_fast_ns reg_fast_ns lead_fast]
set worst_lead 1e9
for { set bank 0 } { $bank < $banks } { incr bank } {
  set sram_pins [sram_clock_pins $bank]
  set register_pins [pipeline_clock_pins $bank]
  set sram_slow [latest_arrival $sram_pins]
  set register_slow [earliest_arrival $register_pins]
  set sram_fast -1e9
  set register_fast 1e9
  foreach pin $sram_pins {
    set sram_fast [expr { max($sram_fast, [get_property $pin arrival_min_rise]) }]
  }
  foreach pin $register_pins {
    set register_fast [expr { min($register_fast, [get_property $pin arrival_min_rise]) }]
  }
  set worst_lead [expr { min($worst_lead, $register_slow - $sram_slow) }]
  puts $lead_report [format "%-5d %12.3f %12.3f %10.3f %12.3f %12.3f %10.3f" $bank $sram_slow $register_slow \
    [expr { $register_slow - $sram_slow }] $sram_fast $register_fast [expr { $register_fast - $sram_fast }]]
}
puts $lead_report [format "Worst lead at the slow corner: %.3f ns" $worst_lead]
close $lead_report
puts [format "SRAM clock lead: worst %.3f ns at the slow corner" $worst_lead]

# TIMING REPAIR
repair_timing_helper
source $::env(FLOW_SCRIPTS)/scan_input_taps.tcl
estimate_parasitics -placement

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_SCRIPTS)/boundary_repack.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SPARE FLOPS
# Marked dont_touch again once the clock pin repairs above have reached them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_flop_* [$inst getName]] } {
    $inst setDoNotTouch true
  }
}

# REPORTS
set clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_skew -digits 3 > $clock_report
report_worst_slack -max -digits 3 >> $clock_report
report_worst_slack -min -digits 3 >> $clock_report
report_tns -digits 3 >> $clock_report
