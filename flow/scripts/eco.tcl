source $::env(SCRIPTS_DIR)/util.tcl

set start_time [clock seconds]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set objects $::env(OBJECTS_DIR)
set input_odb $results/5_3_fillcell.odb
set route_sdc $results/5_1_grt.sdc
file mkdir $reports $objects

# CORNER FIGURES
# Each corner is extracted and timed in a session of its own. With both
# corners loaded, OpenSTA takes the generated clocks' latency from the wrong
# one: on route 6 spec_data hold read -4.5 ns that way, and +0.67 ns with the
# fast corner alone, as in sign-off.
proc corner_figures { odb stage corner } {
  set name 5_4_eco_${stage}_$corner
  set ::env(EFP_ECO_CORNER) $corner
  set ::env(EFP_ECO_ODB) $odb
  set ::env(EFP_ECO_SDC) $::route_sdc
  set ::env(EFP_ECO_SPEF) $::env(OBJECTS_DIR)/$name.spef
  set ::env(EFP_ECO_FIGURES) $::env(OBJECTS_DIR)/$name.figures
  file delete $::env(EFP_ECO_FIGURES)
  set log $::env(LOG_DIR)/$name.log
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads [ord::thread_count] \
                  $::env(FLOW_SCRIPTS)/eco_corner.tcl >& $log }]
       || ![file exists $::env(EFP_ECO_FIGURES)] } {
    utl::error FLW 980 "Timing of $odb at the $corner corner failed, see $log."
  }
  set file [open $::env(EFP_ECO_FIGURES)]
  set figures [read -nonewline $file]
  close $file
  puts "ECO $stage, $corner corner: $figures"
  return $figures
}

proc write_report { after notes } {
  set lines [list "ECO of $::input_odb" ""]
  lappend lines [format "%-24s %10s %10s" figure before after]
  foreach corner $::env(CORNERS) {
    foreach key {setup hold setup_endpoints hold_endpoints slew capacitance fanout board antenna} {
      lappend lines [format "%-24s %10s %10s" ${key}_$corner [dict get $::before $corner $key] \
        [dict get $after $corner $key]]
    }
  }
  lappend lines "" "Run time [expr { [clock seconds] - $::start_time }] s" {*}$notes
  set report [open $::env(REPORTS_DIR)/5_eco.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}

set before [dict create]
foreach corner $::env(CORNERS) {
  dict set before $corner [corner_figures $input_odb before $corner]
}
set setup_miss 0
set hold_miss 0
set electrical_miss 0
set antenna_miss 0
dict for {corner figures} $before {
  if { [dict get $figures antenna] > 0 } {
    set antenna_miss 1
  }
  if { [dict get $figures setup] < 0 } {
    set setup_miss 1
  }
  if { [dict get $figures hold] < 0 } {
    set hold_miss 1
  }
  if { [dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0 } {
    set electrical_miss 1
  }
}

set route_drc_report $reports/5_route_drc.rpt
set route_violations_before n/a
if { [file exists $route_drc_report] } {
  set file [open $route_drc_report]
  set route_violations_before [regexp -all {violation type} [read $file]]
  close $file
}

set diode_pins {}
if { [env_var_exists_and_non_empty EFP_ECO_DIODE_PINS] } {
  set diode_pins $::env(EFP_ECO_DIODE_PINS)
}

# NOTHING TO REPAIR
if { !$setup_miss && !$hold_miss && !$electrical_miss && !$antenna_miss && [llength $diode_pins] == 0 } {
  file copy -force $input_odb $results/5_route.odb
  file copy -force $route_sdc $results/5_route.sdc
  write_report $before [list "Nothing misses, so 5_route.odb is 5_3_fillcell.odb unchanged." \
    "Routing violations $route_violations_before"]
  exit
}

# DESIGN AND PARASITICS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input_odb
read_sdc $route_sdc
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $objects/5_4_eco_before_${corner}.spef
}
set block [ord::get_db_block]

# The generated clocks' paths are timed against the wrong latency in this
# session, so repair leaves them alone. The corner sessions still judge them
# before and after.
set generated_clocks {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    lappend generated_clocks $clock
  }
}
set_false_path -from $generated_clocks
set_false_path -to $generated_clocks

puts [format "ECO session: worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] \
  [sta::worst_slack -min]]

# The flow's own delay cells set the spectrum bus hold, the ADC port skew,
# the gated branches' balance and the SRAM clock lead, and the scan input
# buffers keep the pads' outputs light. Repair leaves them as they are. The
# mark is taken off again after repair, since global_connect passes over
# cells that carry it: on route 8 all 418 of them were left off the supplies.
set kept_cells [get_cells -quiet {spec_hold_dly* adc_skew_dly* gate_branch_dly* sram_lead_buf* scan_input_buf*}]
set_dont_touch $kept_cells

# SNAPSHOT
# A cell is compared by master, location and orientation, and a net by the
# state of every cell on it, so a moved or resized cell marks its nets too.
remove_fillers

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets_before [$net getName] [net_state $net]
  }
}

global_route -start_incremental

# SIZING
# Sizing comes first. It runs with no parasitics estimation, so that the nets
# of a resized cell keep their extracted parasitics, as they keep their
# wires. With placement estimates, the first resize on route 6 took the
# worst path from -0.367 to +0.014 ns in this session, and it came out at
# -0.095 ns once routed and extracted. Buffer removal stays off, since
# removing a buffer on the routed database crashed the resizer on an earlier
# trial.
set footprint {}
if { [env_var_equals MATCH_CELL_FOOTPRINT 1] } {
  set footprint -match_cell_footprint
}
set setup_margin $::env(EFP_ECO_SETUP_MARGIN)
set hold_margin $::env(EFP_ECO_HOLD_MARGIN)
if { $setup_miss } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal {*}$footprint -verbose
}

# BUFFERING
# New and split nets get placement estimates from here on. Every other net
# keeps its extracted parasitics.
est::set_parasitics_src placement
if { $electrical_miss } {
  repair_design -slew_margin $::env(EFP_ECO_SLEW_MARGIN) -cap_margin $::env(EFP_ECO_CAP_MARGIN) \
    {*}$footprint -verbose
}
if { $setup_miss && [sta::worst_slack -max] < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
    {*}$footprint -verbose
}

if { [sta::worst_slack -min] < $hold_margin } {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$footprint -verbose
}
puts [format "ECO session after repair: worst setup %.3f ns, worst hold %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
unset_dont_touch $kept_cells

# ANTENNA DIODES
# Each listed pin gets a diode on its net, dropped one row outside the pin's cell on the side
# that the pin is nearer, and the legalizer finds it a site. The net is routed again with it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes {}
# A listed instance may end in a wildcard, and must match exactly one cell.
set diode_iterms {}
foreach pin_name $diode_pins {
  set pattern [string map {"[" "\\[" "]" "\\]"} [file dirname $pin_name]]
  set matches {}
  foreach candidate [$block getInsts] {
    if { [string match $pattern [string map {"\\" ""} [$candidate getName]]] } {
      lappend matches $candidate
    }
  }
  set iterm NULL
  if { [llength $matches] == 1 } {
    set inst [lindex $matches 0]
    set iterm [$inst findITerm [file tail $pin_name]]
  }
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 986 "Antenna diode pin $pin_name matches [llength $matches] cells, or is on no net."
  }
  lappend diode_iterms [list $iterm $pin_name]
}

# NEAR THE LIMIT
# The kit's deck with a diode counted only on the layers that join it (make
# antenna-strict) read 200.3 on a Metal4 gate of release 2.1's first build,
# where OpenROAD's check read 199.67 and passed. Every input pin that
# OpenROAD's check puts within the margin of a limit on the routed database
# gets a diode too.
set near_limit {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  utl::redirectStringBegin
  check_antennas -verbose -net [$net getName]
  set lines [split [utl::redirectStringEnd] "\n"]
  set pin {}
  set ratio {}
  foreach line $lines {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] || [regexp {^\s*Layer:\s+(\S+)} $line -> layer] } {
      continue
    }
    if { [regexp {Required ratio:\s+([0-9.]+)} $line -> required] } {
      if { $ratio eq {} || $pin eq {} } {
        utl::error FLW 978 "Antenna report of [$net getName] has a limit without a ratio or pin: $line"
      }
      if { $required > 0 && $ratio >= (1 - $::env(EFP_ECO_ANTENNA_MARGIN) / 100.0) * $required
           && ![dict exists $near_limit $pin] } {
        dict set near_limit $pin [format "%s %s %.2f of %.2f" [$net getName] $layer $ratio $required]
      }
      continue
    }
    regexp {ratio:\s+([0-9.]+)\s*$} $line -> ratio
  }
}
dict for {pin reading} $near_limit {
  set iterm [$block findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 977 "Antenna report names pin $pin, which is not in the database."
  }
  if { [lsearch -exact [lmap entry $diode_iterms { lindex $entry 0 }] $iterm] < 0 } {
    lappend diode_iterms [list $iterm $pin]
    lappend diode_pins $pin
    puts "Near the antenna limit: $pin on $reading"
  }
}
puts "Input pins within [string trim $::env(EFP_ECO_ANTENNA_MARGIN)]% of an antenna limit: [dict size $near_limit]"

foreach entry $diode_iterms {
  lassign $entry iterm pin_name
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set cell_box [$inst getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  if { [$pin_box yMin] - [$cell_box yMin] <= [$cell_box yMax] - [$pin_box yMax] } {
    set y [expr { [$cell_box yMin] - 2 * $row_height }]
  } else {
    set y [expr { [$cell_box yMax] + $row_height }]
  }
  set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_[llength $diodes]]
  $diode setOrient R0
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
  puts "Antenna diode [$diode getName] on [$net getName] at $pin_name"
}

# ROOM IN THE DECAP
# Decap cells are LOCKED, so the legalizer cannot move them. Those under a new
# or resized cell, where repair or the diode list put it, or within a few um
# of it in its row and the rows beside it, are removed by name and counted,
# and the legalizer uses their sites. With the decap floor, the channel keeps
# few free gaps, and a buffer of the third build's ECO dropped on a logic cell
# found no free site within the legalizer's window.
# Repair drops a new buffer on its net's wire, off the rows, so the cell's row
# is the row under its centre. Before this was read so, no decap was cleared
# beside the fourth build's wire11480 (net _08135_, 150 um long), which the
# legalizer moved 520 um away, and the net kept a slew of 2.08 ns against 1 ns
# at sign-off.
set decap_rows [dict create]
set decap_before 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_decap* [[$inst getMaster] getName]] } {
    dict lappend decap_rows [[$inst getBBox] yMin] $inst
    incr decap_before
  }
}
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
proc row_under { box } {
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best [lindex $::row_bottoms 0]
  foreach bottom $::row_bottoms {
    if { abs($bottom + $::row_height / 2 - $centre) < abs($best + $::row_height / 2 - $centre) } {
      set best $bottom
    }
  }
  return $best
}
set decap_removed {}
# Removes the decap within reach (um) of a cell in the row under it and in
# the given number of rows above and below, and returns the count.
proc clear_decap_beside { inst reach rows } {
  set reach [expr { round($reach * [$::block getDbUnitsPerMicron]) }]
  set box [$inst getBBox]
  set low [expr { [$box xMin] - $reach }]
  set high [expr { [$box xMax] + $reach }]
  set row [row_under $box]
  set cleared 0
  for { set step -$rows } { $step <= $rows } { incr step } {
    set row_y [expr { $row + $step * $::row_height }]
    if { ![dict exists $::decap_rows $row_y] } {
      continue
    }
    set kept {}
    foreach decap [dict get $::decap_rows $row_y] {
      set decap_box [$decap getBBox]
      if { [$decap_box xMin] < $high && $low < [$decap_box xMax] } {
        lappend ::decap_removed [$decap getName]
        odb::dbInst_destroy $decap
        incr cleared
      } else {
        lappend kept $decap
      }
    }
    dict set ::decap_rows $row_y $kept
  }
  return $cleared
}
set placed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_decap* $master] || ([dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] eq $master) } {
    continue
  }
  lappend placed_cells [list $inst {*}[$inst getLocation]]
  clear_decap_beside $inst $::env(EFP_ECO_DIODE_ROOM) 1
}
puts "Removed [llength $decap_removed] decap cells under or beside new or resized cells"

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized
# cells move. A new or resized cell that the legalizer moves further than
# EFP_ECO_LEGAL_MOVE goes back to where repair put it, the decap in a wider
# window around it is removed, the cells beside it may move, and the
# legalizer runs once more. A cell that still moves further stops the ECO.
proc legalize { } {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
         && ![dict exists $::movable $name]
         && [dict get $::cells_before $name] eq [cell_state $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(EFP_ECO_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc far_moves { } {
  set limit [expr { $::env(EFP_ECO_LEGAL_MOVE) * [$::block getDbUnitsPerMicron] }]
  set far {}
  set largest 0
  foreach entry $::placed_cells {
    lassign $entry inst x y
    lassign [$inst getLocation] x_now y_now
    set move [expr { abs($x_now - $x) + abs($y_now - $y) }]
    set largest [expr { max($largest, $move) }]
    if { $move > $limit } {
      lappend far $entry
      puts [format "Legalizer moved %s %.1f um" [$inst getName] \
        [expr { double($move) / [$::block getDbUnitsPerMicron] }]]
    }
  }
  set ::largest_move [format %.1f [expr { double($largest) / [$::block getDbUnitsPerMicron] }]]
  puts "Largest move of a new, resized or freed cell: $::largest_move um"
  return $far
}
# A cell on a net of the clock tree, a dont_touch cell, one of the flow's own
# delay cells kept from repair and a cell that is not PLACED stay locked in
# the second round. The others within EFP_ECO_WIDE_ROOM
# of a far cell, in its row and two rows each side, may move: on the fifth
# build of release 2.1 hold9915, resized from a 4.32 um delay cell to a 12 um
# sg13g2_buf_16, sat between the tie cells of bank 1's pins, and clearing the
# decap alone left it 442 um from its net.
proc free_neighbours { inst reach rows } {
  set reach [expr { round($reach * [$::block getDbUnitsPerMicron]) }]
  set box [$inst getBBox]
  set low [expr { [$box xMin] - $reach }]
  set high [expr { [$box xMax] + $reach }]
  set row [row_under $box]
  set bottom [expr { $row - $rows * $::row_height }]
  set top [expr { $row + ($rows + 1) * $::row_height }]
  set freed 0
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] <= $low || [$other_box xMin] >= $high || [$other_box yMin] < $bottom
         || [$other_box yMax] > $top || $other eq $inst || [$other getPlacementStatus] ne "PLACED"
         || [$other isDoNotTouch] || [[$other getMaster] getType] ne "CORE"
         || [dict exists $::movable [$other getName]] } {
      continue
    }
    set kept 0
    foreach pattern {spec_hold_dly* adc_skew_dly* gate_branch_dly* sram_lead_buf* scan_input_buf*} {
      if { [string match $pattern [$other getName]] } {
        set kept 1
      }
    }
    set on_clock $kept
    foreach iterm [$other getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set on_clock 1
      }
    }
    if { $on_clock } {
      continue
    }
    dict set ::movable [$other getName] 1
    lappend ::placed_cells [list $other {*}[$other getLocation]]
    incr freed
  }
  return $freed
}
set movable [dict create]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize
set far [far_moves]
set legal_rounds 1
if { [llength $far] > 0 } {
  foreach entry $far {
    lassign $entry inst x y
    $inst setLocation $x $y
    set cleared [clear_decap_beside $inst $::env(EFP_ECO_WIDE_ROOM) 2]
    set freed [free_neighbours $inst $::env(EFP_ECO_WIDE_ROOM) 2]
    puts "Second legalization: $cleared decap cells cleared and $freed cells free to move beside [$inst getName]"
  }
  legalize
  incr legal_rounds
  set far [far_moves]
  if { [llength $far] > 0 } {
    utl::error FLW 976 "The legalizer moved [llength $far] new or resized cells further than\
      $::env(EFP_ECO_LEGAL_MOVE) um twice: [join [lmap entry $far { [lindex $entry 0] getName }] {, }]."
  }
}
check_placement -verbose

# GLOBAL ROUTES OF CHANGED NETS
set changed_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net] } {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTING
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
set route_args [concat [list -output_drc $reports/5_eco_route_drc.rpt] $route_args]

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch. Such nets lose their wires too, and the router runs once more.
proc route_design { } {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$::route_args } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} $log]]
  if { ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
    error $message
  }
  foreach line $pins {
    set net [[[ord::get_db_block] findITerm [lindex $line 1]] getNet]
    puts "Rerouting [$net getName] for the pin without access [lindex $line 1]"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::route_args
}

route_design
# The router's diodes need a free site beside the gate, and the decap leaves
# none there: on the second build of release 2.1 the legalizer moved the one
# diode of net8733 280 um away, and the gate kept its violation through three
# rounds. Before each round, the decap cells within a few um of each
# violating gate, in its row and the rows above and below, are removed by
# name and counted with the others.
proc clear_decap_at_violations { report } {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  set pin {}
  foreach line $lines {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [string match *VIOLATED* $line] } {
      if { $pin eq {} } {
        utl::error FLW 973 "Antenna report $report has a violation before any pin: $line"
      }
      if { $pin ni $pins } {
        lappend pins $pin
      }
    }
  }
  set reach [expr { round($::env(EFP_ECO_DIODE_ROOM) * [$::block getDbUnitsPerMicron]) }]
  foreach pin $pins {
    set iterm [$::block findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 972 "Antenna report $report names pin $pin, which is not in the database."
    }
    set cell [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set height [expr { [$cell yMax] - [$cell yMin] }]
    set cleared 0
    foreach inst [$::block getInsts] {
      if { ![string match sg13g2_decap* [[$inst getMaster] getName]] } {
        continue
      }
      set box [$inst getBBox]
      if { [$box yMin] >= [$cell yMin] - $height && [$box yMax] <= [$cell yMax] + $height
           && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach } {
        lappend ::decap_removed [$inst getName]
        odb::dbInst_destroy $inst
        incr cleared
      }
    }
    puts "Antenna round: $cleared decap cells cleared beside $pin"
  }
}

set antenna_rounds 0
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  while { [check_antennas -report_file $reports/5_eco_antennas_round.log] &&
          $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    clear_decap_at_violations $reports/5_eco_antennas_round.log
    repair_antennas
    route_design
    incr antenna_rounds
  }
}
set route_violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports/5_eco_antennas.log]
set unrouted [expr { ![design_is_routed] }]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unpowered
      break
    }
  }
}
if { $unpowered > 0 } {
  utl::error FLW 985 "$unpowered cells have a supply pin on no net after global_connect."
}
set eco_odb $objects/5_4_eco.odb
write_db $eco_odb

# REPORT
set inserted 0
set resized 0
set moved 0
set changed_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $cells_before $name] } {
    incr inserted
    lappend changed_cells "  $name $master, inserted"
    continue
  }
  set master_before [lindex [dict get $cells_before $name] 0]
  if { $master_before ne $master } {
    incr resized
    lappend changed_cells "  $name $master_before to $master"
  } elseif { [dict get $cells_before $name] ne [cell_state $inst] } {
    incr moved
  }
}
set decap_after 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_decap* [[$inst getMaster] getName]] } {
    incr decap_after
  }
}
set removed 0
dict for {name state} $cells_before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}

set after [dict create]
foreach corner $::env(CORNERS) {
  dict set after $corner [corner_figures $eco_odb after $corner]
}

# A figure is worse when it misses after the ECO and by more than before.
set worse {}
foreach corner $::env(CORNERS) {
  foreach key {setup hold} {
    set value [dict get $after $corner $key]
    if { $value < 0 && $value < [dict get $before $corner $key] } {
      lappend worse ${key}_$corner
    }
  }
  foreach key {setup_endpoints hold_endpoints slew capacitance fanout antenna} {
    if { [dict get $after $corner $key] > [dict get $before $corner $key] } {
      lappend worse ${key}_$corner
    }
  }
}

write_report $after [list \
  "Cells inserted $inserted, resized $resized, moved $moved, removed $removed" \
  "Antenna diodes [llength $diodes] at [expr { [llength $diode_pins] > 0 ? [join $diode_pins {, }] : {no pin} }]" \
  "Nets rerouted [llength $changed_nets], antenna rounds $antenna_rounds, antenna nets $antenna_nets" \
  "Input pins within [string trim $::env(EFP_ECO_ANTENNA_MARGIN)]% of an antenna limit before the ECO [dict size $near_limit]" \
  "Routing violations $route_violations_before before, $route_violations after" \
  "Legalization rounds $legal_rounds, cells free to move beside them [dict size $movable], largest move $largest_move um" \
  "Decap cells $decap_before before, $decap_after after, removed by name: [expr { [llength $decap_removed] > 0 ? [join $decap_removed {, }] : {none} }]" \
  "Worse after the ECO: [expr { [llength $worse] > 0 ? [join $worse {, }] : {none} }]" \
  "" "Cells inserted or resized:" {*}[lsort $changed_cells]]

if { $unrouted } {
  utl::error FLW 981 "The ECO left unrouted nets."
}
if { $route_violations > 0 } {
  utl::error FLW 982 "The ECO left $route_violations routing violations, see $reports/5_eco_route_drc.rpt."
}
if { $antenna_nets > 0 } {
  utl::error FLW 984 "The ECO left $antenna_nets nets over the antenna ratio, see $reports/5_eco_antennas.log."
}
# Repair runs on the slew, capacitance and fanout misses of the core, so any
# left after the ECO stop it. The fourth build of release 2.1 passed two slew
# misses (12 before, 2 after) on to sign-off this way.
set electrical_left {}
foreach corner $::env(CORNERS) {
  foreach key {slew capacitance fanout} {
    if { [dict get $after $corner $key] > 0 } {
      lappend electrical_left "${key}_$corner [dict get $after $corner $key]"
    }
  }
}
if { [llength $electrical_left] > 0 } {
  utl::error FLW 975 "The ECO left electrical misses: [join $electrical_left {, }]."
}
if { [llength $worse] > 0 } {
  utl::error FLW 983 "Timing is worse after the ECO: [join $worse {, }]."
}
file rename -force $eco_odb $results/5_route.odb
file copy -force $route_sdc $results/5_route.sdc
