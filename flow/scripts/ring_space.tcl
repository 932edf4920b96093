# CORE RING SPACE ON TOPMETAL2
# Runs after the routed database is loaded for the final stage (the flow's
# hook after density fill, which copies the database unchanged) and writes
# the result to 6_1_fill.odb.
#
# pdngen draws the core ring's north and south sides on TopMetal2 as two
# lines 10 um wide and 2 um apart, the outer one VDD and the inner one VSS.
# The kit's rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than
# 5.0 um over a run of more than 50 um, and these lines run side by side
# over the whole core width. The facing edge of each line is therefore cut
# back here until the two are EFP_RING_TM2_SPACE apart, which leaves each
# line 8.5 um wide. Only the supply nets' own metal is removed, so no signal
# wire comes nearer to anything, and the routing is the routed database's.
# The same cut is made to every shape of the net that reaches into the
# removed strip:
#   - the pad straps' TopMetal2 fingers end at the new edge of the VDD line
#   - pdngen's TopVia2 arrays where the TopMetal1 straps and ring sides cross
#     the line are drawn again with the rows that fit in the narrower line
#   - single TopVia2 cuts of the VSS pad straps that the narrower line no
#     longer encloses are removed
# A shape that crosses the removed strip from side to side, or a via array
# with no row left, stops the stage. The supply check of the floorplan runs
# again on the result.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set dbu [$block getDbUnitsPerMicron]
set space [expr { round($::env(EFP_RING_TM2_SPACE) * $dbu) }]
set top_metal2 [$tech findLayer TopMetal2]

# RING LINES
set rings {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getWireShapeType] == "RING"
          && [[$box getTechLayer] getName] == "TopMetal2" } {
        set side [expr { [$box yMin] > [$core yMax] ? "north" : "south" }]
        if { [dict exists $rings $net_name $side] } {
          utl::error FLW 970 "More than one TopMetal2 ring line of $net_name on the $side side."
        }
        dict set rings $net_name $side [list $swire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Half of the missing space on each line, on the manufacturing grid
proc grid_up { value } {
  upvar grid grid
  return [expr { int(ceil(double($value) / $grid)) * $grid }]
}

# For each net and side, the strip that is removed: {xMin yMin xMax yMax}
set strips {}
foreach side {south north} {
  foreach net_name {VDD VSS} {
    if { ![dict exists $rings $net_name $side] } {
      utl::error FLW 971 "No TopMetal2 ring line of $net_name on the $side side."
    }
  }
  lassign [dict get $rings VDD $side] - - vdd_x0 vdd_y0 vdd_x1 vdd_y1
  lassign [dict get $rings VSS $side] - - vss_x0 vss_y0 vss_x1 vss_y1
  # VDD is the outer line: below VSS on the south side, above it on the north
  if { $side == "south" } {
    set gap [expr { $vss_y0 - $vdd_y1 }]
  } else {
    set gap [expr { $vdd_y0 - $vss_y1 }]
  }
  if { $gap <= 0 } {
    utl::error FLW 972 "The $side ring lines are not in the expected order (VDD outside VSS)."
  }
  if { $gap >= $space } {
    puts "Ring lines on the $side side: [expr { double($gap) / $dbu }] um apart, nothing to cut"
    continue
  }
  set vdd_cut [grid_up [expr { ($space - $gap) / 2.0 }]]
  set vss_cut [expr { $space - $gap - $vdd_cut }]
  if { $side == "south" } {
    dict set strips VDD $side [list $vdd_x0 [expr { $vdd_y1 - $vdd_cut }] $vdd_x1 $vdd_y1]
    dict set strips VSS $side [list $vss_x0 $vss_y0 $vss_x1 [expr { $vss_y0 + $vss_cut }]]
  } else {
    dict set strips VDD $side [list $vdd_x0 $vdd_y0 $vdd_x1 [expr { $vdd_y0 + $vdd_cut }]]
    dict set strips VSS $side [list $vss_x0 [expr { $vss_y1 - $vss_cut }] $vss_x1 $vss_y1]
  }
  puts "Ring lines on the $side side: [expr { double($gap) / $dbu }] um apart, VDD cut by\
    [expr { double($vdd_cut) / $dbu }] um and VSS by [expr { double($vss_cut) / $dbu }] um"
}

proc overlaps { box strip } {
  lassign $strip x0 y0 x1 y1
  return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}

# The strip of a net that a box reaches into, or {}
proc strip_of { net_name box } {
  upvar strips strips
  if { ![dict exists $strips $net_name] } {
    return {}
  }
  dict for {side strip} [dict get $strips $net_name] {
    if { [overlaps $box $strip] } {
      return $strip
    }
  }
  return {}
}

# The part of a box outside a strip that spans the box's width, as {y0 y1}
proc outside_strip { y0 y1 strip what } {
  lassign $strip - s0 - s1
  if { $y0 < $s0 && $y1 > $s1 } {
    utl::error FLW 973 "$what crosses the removed strip of its ring line."
  }
  if { $y0 >= $s0 && $y1 <= $s1 } {
    return {}
  }
  return [expr { $y0 < $s0 ? [list $y0 $s0] : [list $s1 $y1] }]
}

# SHAPES TO CHANGE
set wires_cut 0
set wires_removed 0
set arrays_redrawn 0
set cuts_removed 0
set changes {}
dict for {net_name sides} $strips {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set strip [strip_of $net_name $box]
      if { $strip == {} } {
        continue
      }
      if { ![$box isVia] } {
        if { [[$box getTechLayer] getName] != "TopMetal2" } {
          continue
        }
        lappend changes [list wire $swire $box $strip]
        continue
      }
      if { [$box getTechVia] != "NULL" } {
        set via [$box getTechVia]
        if { [[$via getTopLayer] getName] == "TopMetal2" } {
          lappend changes [list cut $swire $box $strip]
        }
        continue
      }
      set via [$box getBlockVia]
      if { [[$via getTopLayer] getName] == "TopMetal2" } {
        lappend changes [list array $swire $box $strip]
      }
    }
  }
}

foreach change $changes {
  lassign $change kind swire box strip
  set type [$box getWireShapeType]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set net_name [[$swire getNet] getName]
  switch $kind {
    wire {
      # A ring line itself is drawn again below
      if { $type == "RING" } {
        continue
      }
      set kept [outside_strip $y0 $y1 $strip "A $net_name TopMetal2 shape at ($x0, $y0)"]
      odb::dbSBox_destroy $box
      if { $kept == {} } {
        incr wires_removed
      } else {
        odb::dbSBox_create $swire $top_metal2 $x0 [lindex $kept 0] $x1 [lindex $kept 1] $type
        incr wires_cut
      }
    }
    cut {
      odb::dbSBox_destroy $box
      incr cuts_removed
    }
    array {
      set via [$box getBlockVia]
      set params [$via getViaParams]
      set rows [$params getNumCutRows]
      set cut_y [$params getYCutSize]
      set space_y [$params getYCutSpacing]
      set enclosure [expr { max([$params getYTopEnclosure], [$params getYBottomEnclosure]) }]
      set kept [outside_strip $y0 $y1 $strip "A $net_name TopVia2 array at ($x0, $y0)"]
      if { $kept == {} } {
        utl::error FLW 974 "A $net_name TopVia2 array at ($x0, $y0) lies inside the removed strip."
      }
      lassign $kept new_y0 new_y1
      set height [expr { $new_y1 - $new_y0 }]
      set new_rows [expr { int(($height - 2 * $enclosure + $space_y) / ($cut_y + $space_y)) }]
      if { $new_rows < 1 } {
        utl::error FLW 975 "No TopVia2 row fits in the narrower $net_name line at ($x0, $y0)."
      }
      set new_rows [expr { min($new_rows, $rows) }]
      set span [expr { $new_rows * $cut_y + ($new_rows - 1) * $space_y }]
      set new_enclosure [expr { ($height - $span) / 2 }]
      if { ($height - $span) % 2 != 0 } {
        utl::error FLW 976 "A $net_name TopVia2 array at ($x0, $y0) cannot be centred on the grid."
      }
      set name [regsub {^(via[0-9]+_[0-9]+_[0-9]+)_[0-9]+_[0-9]+} [$via getName] "\\1_${height}_${new_rows}"]
      set new_via [$block findVia $name]
      if { $new_via == "NULL" } {
        $params setNumCutRows $new_rows
        $params setYTopEnclosure $new_enclosure
        $params setYBottomEnclosure $new_enclosure
        set new_via [odb::dbVia_create $block $name]
        $new_via setViaParams $params
      }
      odb::dbSBox_destroy $box
      set new_box [odb::dbSBox_create $swire $new_via [expr { ($x0 + $x1) / 2 }] \
        [expr { ($new_y0 + $new_y1) / 2 }] $type]
      if { [$new_box xMin] != $x0 || [$new_box xMax] != $x1 || [$new_box yMin] != $new_y0
           || [$new_box yMax] != $new_y1 } {
        utl::error FLW 977 "The redrawn $net_name TopVia2 array at ($x0, $y0) is\
          ([$new_box xMin], [$new_box yMin], [$new_box xMax], [$new_box yMax]), not\
          ($x0, $new_y0, $x1, $new_y1)."
      }
      incr arrays_redrawn
    }
  }
}

# RING LINES, DRAWN AGAIN
dict for {net_name sides} $strips {
  dict for {side strip} $sides {
    lassign [dict get $rings $net_name $side] swire box x0 y0 x1 y1
    lassign [outside_strip $y0 $y1 $strip "The $net_name ring line"] new_y0 new_y1
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $top_metal2 $x0 $new_y0 $x1 $new_y1 RING
  }
}
puts "Ring space: $wires_cut TopMetal2 shapes cut back, $wires_removed removed,\
  $arrays_redrawn TopVia2 arrays redrawn, $cuts_removed single TopVia2 cuts removed"

# SUPPLY CHECK AND DATABASE
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/6_grid_$net.rpt
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
