# SPARE CELL GROUPS
# Groups of spare gates and flops are fixed on a grid before global placement,
# so that a later metal-only fix finds one within reach of every cell. They are
# FIRM and dont_touch, so that no repair or buffer removal touches them.
# dont_touch cells are passed over by global_connect, so their supply pins are
# joined here.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(EFP_MACRO_HALO) * $dbu) }]
set reach [expr { round($::env(EFP_SPARE_REACH) * $dbu) }]

# GROUP MIX
# Lower row: the flops and the ties. Upper row: the gates. Each entry is
# name, master, and the input pins held low.
set lower_row {
  {flop_0 sg13g2_sdfrbp_1 {D SCE SCD RESET_B}}
  {tie_0 sg13g2_tielo {}}
  {tie_1 sg13g2_tielo {}}
  {tie_2 sg13g2_tielo {}}
  {tie_3 sg13g2_tielo {}}
  {tie_4 sg13g2_tielo {}}
  {flop_1 sg13g2_sdfrbp_1 {D SCE SCD RESET_B}}
}
set upper_row {
  {inv_0 sg13g2_inv_2 {A}}
  {inv_1 sg13g2_inv_2 {A}}
  {nand2_0 sg13g2_nand2_2 {A B}}
  {nand2_1 sg13g2_nand2_2 {A B}}
  {nor2_0 sg13g2_nor2_2 {A B}}
  {nor2_1 sg13g2_nor2_2 {A B}}
  {and2 sg13g2_and2_2 {A B}}
  {or2 sg13g2_or2_2 {A B}}
  {xor2 sg13g2_xor2_1 {A B}}
  {mux2 sg13g2_mux2_2 {A0 A1 S}}
  {buf sg13g2_buf_4 {A}}
  {a21oi sg13g2_a21oi_1 {A1 A2 B1}}
  {delay sg13g2_dlygate4sd3_1 {A}}
}
set ties_per_group 5

proc spare_row_width { cells } {
  set width 0
  foreach cell $cells {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}
set group_width [expr { max([spare_row_width $lower_row], [spare_row_width $upper_row]) }]

# CORE CLOCK
# The spare flops hang on the net that clocks the register file, so that the
# tree builder makes them sinks of clk_core like any register.
set clock_net NULL
foreach inst [$block getInsts] {
  if { [string match u_core.u_regs.* [$inst getName]] && [$inst findITerm CLK] != "NULL" } {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
if { $clock_net == "NULL" } {
  utl::error FLW 990 "No register of u_core.u_regs found to take the core clock net from."
}

# REGIONS
# The channel runs between the two macro rows, the strip below the south row,
# and the row ends beside the macro columns.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros [$inst getBBox]
  }
}
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set channel_low [$core yMin]
set channel_high [$core yMax]
set strip_high [$core yMax]
foreach box $macros {
  if { [$box yMax] < $middle } {
    set channel_low [expr { max($channel_low, [$box yMax] + $halo) }]
    set strip_high [expr { min($strip_high, [$box yMin] - $halo) }]
  } else {
    set channel_high [expr { min($channel_high, [$box yMin] - $halo) }]
  }
}

# GRID
# A group covers the points whose Manhattan distance to its outline is within
# the reach. The channel takes two lines of groups at a quarter and three
# quarters of its height, the strip one line, each spaced along x so that the
# point halfway between two groups at the region's edge is still in reach.
# The channel's lines run over the core's full width, through its mouths.
set group_height [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set margin [expr { round(5 * $dbu) }]
set targets {}

set channel_height [expr { $channel_high - $channel_low }]
set spare_y [expr { $channel_height / 4 + $group_height / 2 }]
set pitch [expr { 2 * ($reach - $spare_y - $margin) + $group_width }]
set channel_left [$core xMin]
set channel_right [$core xMax]
set columns [expr { int(ceil(double($channel_right - $channel_left) / $pitch)) }]
set step [expr { double($channel_right - $channel_left) / $columns }]
foreach fraction {0.25 0.75} {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend targets [list channel [expr { round($channel_left + ($column + 0.5) * $step) }] \
      [expr { round($channel_low + $fraction * $channel_height) }]]
  }
}

set strip_height [expr { $strip_high - [$core yMin] }]
set spare_y [expr { $strip_height / 2 + $group_height / 2 }]
set pitch [expr { 2 * ($reach - $spare_y - $margin) + $group_width }]
set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
set step [expr { double([$core dx]) / $columns }]
for { set column 0 } { $column < $columns } { incr column } {
  lappend targets [list strip [expr { round([$core xMin] + ($column + 0.5) * $step) }] \
    [expr { round(([$core yMin] + $strip_high) / 2) }]]
}

# ROW ENDS
# The row ends beside the macro columns hold few cells, but repair puts
# buffers there on long wires, wherever the route runs. Every row site is
# therefore a demand point, taken on a lattice of a fifth of the reach, and the
# points that the channel and strip lines leave out are covered greedily: the
# next group goes on the lattice point that reaches the most of them.
proc spare_distance { x y target width height } {
  lassign $target region target_x target_y
  set dx [expr { max(0, abs($x - $target_x) - $width / 2) }]
  set dy [expr { max(0, abs($y - $target_y) - $height / 2) }]
  return [expr { $dx + $dy }]
}
proc spare_reached { x y targets width height limit } {
  foreach target $targets {
    if { [spare_distance $x $y $target $width $height] <= $limit } {
      return 1
    }
  }
  return 0
}
set lattice [expr { $reach / 5 }]
set limit [expr { $reach - $margin }]
set open_points {}
for { set y [expr { [$core yMin] + $lattice / 2 }] } { $y < [$core yMax] } { incr y $lattice } {
  for { set x [expr { [$core xMin] + $lattice / 2 }] } { $x < [$core xMax] } { incr x $lattice } {
    set on_macro 0
    foreach box $macros {
      if { [$box xMin] - $halo <= $x && $x <= [$box xMax] + $halo
           && [$box yMin] - $halo <= $y && $y <= [$box yMax] + $halo } {
        set on_macro 1
        break
      }
    }
    if { !$on_macro && ![spare_reached $x $y $targets $group_width $group_height $limit] } {
      lappend open_points [list $x $y]
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match u_core.u_boundary.* [$inst getName]] && [$inst getPlacementStatus] == "FIRM" } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { ![spare_reached $x $y $targets $group_width $group_height $limit] } {
      lappend open_points [list $x $y]
    }
  }
}
while { [llength $open_points] > 0 } {
  set best {}
  set best_count 0
  foreach candidate $open_points {
    set target [list row_end {*}$candidate]
    set count 0
    foreach point $open_points {
      if { [spare_distance {*}$point $target $group_width $group_height] <= $limit } {
        incr count
      }
    }
    if { $count > $best_count } {
      set best $target
      set best_count $count
    }
  }
  lappend targets $best
  set still_open {}
  foreach point $open_points {
    if { [spare_distance {*}$point $best $group_width $group_height] > $limit } {
      lappend still_open $point
    }
  }
  set open_points $still_open
}

# FREE SITES
# Each row keeps the spans taken by placed cells, so that a group lands on
# free sites of two abutting rows next to its grid point.
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || ![string match CORE* [[$inst getMaster] getType]] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_row_at { rows_at y x0 x1 } {
  if { ![dict exists $rows_at $y] } {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if { [$box xMin] <= $x0 && $x1 <= [$box xMax] } {
      return $row
    }
  }
  return NULL
}

proc spare_free { taken y x0 x1 } {
  if { ![dict exists $taken $y] } {
    return 1
  }
  foreach span [dict get $taken $y] {
    if { [lindex $span 0] < $x1 && $x0 < [lindex $span 1] } {
      return 0
    }
  }
  return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [expr { $group_height / 2 }]
set row_ys [lsort -integer [dict keys $rows_at]]

proc spare_spot { target } {
  upvar rows_at rows_at taken taken site_width site_width row_height row_height row_ys row_ys \
    group_width group_width
  lassign $target region x y
  set best {}
  set best_cost {}
  foreach lower_y $row_ys {
    set cost_y [expr { abs($lower_y + $row_height - $y) }]
    if { $best_cost != {} && $cost_y >= $best_cost } {
      continue
    }
    set upper_y [expr { $lower_y + $row_height }]
    for { set offset 0 } { $offset < 400 } { incr offset } {
      foreach sign {1 -1} {
        set x0 [expr { $x - $group_width / 2 + $sign * $offset * $site_width }]
        set lower [spare_row_at $rows_at $lower_y $x0 [expr { $x0 + $group_width }]]
        if { $lower == "NULL" } {
          continue
        }
        set origin [[$lower getBBox] xMin]
        set x0 [expr { $origin + (($x0 - $origin) / $site_width) * $site_width }]
        set x1 [expr { $x0 + $group_width }]
        set lower [spare_row_at $rows_at $lower_y $x0 $x1]
        set upper [spare_row_at $rows_at $upper_y $x0 $x1]
        if { $lower == "NULL" || $upper == "NULL" } {
          continue
        }
        if { [spare_free $taken $lower_y $x0 $x1] && [spare_free $taken $upper_y $x0 $x1] } {
          set cost [expr { $cost_y + $offset * $site_width }]
          if { $best_cost == {} || $cost < $best_cost } {
            set best [list $lower $upper $x0]
            set best_cost $cost
          }
          break
        }
      }
      if { $best_cost != {} && $cost_y + $offset * $site_width >= $best_cost } {
        break
      }
    }
  }
  return $best
}

# PLACEMENT
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set report [open $::env(REPORTS_DIR)/3_spare_groups.rpt w]
puts $report "group  region       x um      y um"
set group 0
set spare_count 0
foreach target $targets {
  set spot [spare_spot $target]
  if { $spot == {} } {
    utl::error FLW 991 "No free sites for a spare group near [lrange $target 1 2]."
  }
  lassign $spot lower upper x0

  set ties {}
  for { set index 0 } { $index < $ties_per_group } { incr index } {
    set net [odb::dbNet_create $block spare_${group}_low_$index]
    lappend ties $net
  }
  set tied 0
  foreach row [list $lower $upper] cells [list $lower_row $upper_row] {
    set x $x0
    foreach cell $cells {
      lassign $cell name master_name pins
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_$name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend taken [[$row getBBox] yMin] [list $x [expr { $x + [$master getWidth] }]]
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
          POWER { $iterm connect $power_net }
          GROUND { $iterm connect $ground_net }
        }
      }
      if { [string match tie_* $name] } {
        [$inst findITerm L_LO] connect [lindex $ties [string range $name 4 end]]
      }
      foreach pin $pins {
        [$inst findITerm $pin] connect [lindex $ties [expr { $tied % $ties_per_group }]]
        incr tied
      }
      if { [$inst findITerm CLK] != "NULL" } {
        [$inst findITerm CLK] connect $clock_net
      }
      $inst setDoNotTouch true
      incr spare_count
    }
  }
  puts $report [format "%5d  %-8s %9.2f %9.2f" $group [lindex $target 0] \
    [expr { double($x0) / $dbu }] [expr { double([[$lower getBBox] yMin]) / $dbu }]]
  incr group
}
close $report
puts "Placed $group spare groups, $spare_count cells"
