# BOUNDARY-SCAN CELLS
# The cells are fixed (FIRM) on the row sites nearest their pad pins before
# global placement, so that the placer draws the logic that drives an output
# pad toward it and no later legalization moves them. They are not made
# dont_touch, since repair could then not buffer the TAP's control nets into
# their gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boundary_prefix u_core.u_boundary.

proc boundary_pad { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 981 "Port $port of the pad map not found."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 982 "No pad found on port $port."
}

# PADS AND THEIR CELLS
# A cell is found from its pad: an input pad's core-side net feeds the cell's
# own tap buffer, and an output pad, or a pad's enable, is driven by the
# cell's multiplexer, which must be the last cell before the pad.
set handle [open $::env(EFP_PADMAP)]
set padmap [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle

set cells {}
foreach line $padmap {
  lassign [split $line ,] edge position signal master
  if { ![regexp {^sg13g2_IOPad(In|Out|TriOut)} $master] || [string match jtag_* $signal] } {
    continue
  }
  set pad [boundary_pad $block $signal]
  if { [string match sg13g2_IOPadIn $master] } {
    set pad_pins [list [$pad findITerm p2c]]
  } elseif { [string match sg13g2_IOPadTriOut* $master] } {
    set pad_pins [list [$pad findITerm c2p] [$pad findITerm c2p_en]]
  } else {
    set pad_pins [list [$pad findITerm c2p]]
  }
  foreach pad_pin $pad_pins {
    set anchor NULL
    if { [$pad_pin getMTerm] != "NULL" && [[$pad_pin getMTerm] getName] == "p2c" } {
      foreach iterm [[$pad_pin getNet] getITerms] {
        if { [$iterm isInputSignal] && [string first $boundary_prefix [[$iterm getInst] getName]] == 0 } {
          set anchor [$iterm getInst]
        }
      }
    } else {
      set driver NULL
      if { [$pad_pin getNet] != "NULL" } {
        set driver [[$pad_pin getNet] getFirstOutput]
      }
      if { $driver != "NULL" && [string first $boundary_prefix [[$driver getInst] getName]] == 0 } {
        set anchor [$driver getInst]
      }
    }
    if { $anchor == "NULL" } {
      utl::error FLW 983 "[$pad getName]/[[$pad_pin getMTerm] getName] has no boundary-scan cell next to it."
    }
    regsub {\.[^.]+$} [$anchor getName] "" prefix
    lappend cells [list $prefix $edge $signal $pad_pin $anchor]
  }
}
if { [llength $cells] != 48 } {
  utl::error FLW 984 "Found [llength $cells] boundary-scan cells on the pads, expected 48."
}

# MEMBERS
# A cell holds the instances under its prefix, the observe buffer of an
# output that reads a clock (u_spec_clk_tap), and the unnamed gates whose
# output feeds that cell alone (the capture and update logic).
set members [dict create]
foreach cell $cells {
  dict set members [lindex $cell 0] {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string first $boundary_prefix $name] != 0 } {
    continue
  }
  foreach cell $cells {
    set prefix [lindex $cell 0]
    if { [string first "$prefix." $name] == 0 } {
      dict lappend members $prefix $inst
    }
  }
}
foreach cell $cells {
  lassign $cell prefix edge signal pad_pin anchor
  if { [[$anchor getMaster] getName] ne "sg13g2_mux2_2" } {
    continue
  }
  foreach iterm [[[$anchor findITerm A0] getNet] getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [$iterm isInputSignal] && $inst != $anchor && [string first $boundary_prefix $name] == 0
         && [lsearch -exact [dict get $members $prefix] $inst] < 0
         && ![regexp {\.(u_cell[^.]*|g_[^.]+)\.} $name] } {
      dict lappend members $prefix $inst
    }
  }
}

proc boundary_fan_in { cell_insts } {
  set added 1
  for { set depth 0 } { $depth < 3 && $added } { incr depth } {
    set added 0
    foreach inst $cell_insts {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if { $driver == "NULL" } {
          continue
        }
        set gate [$driver getInst]
        if { ![string match _* [$gate getName]] || [lsearch -exact $cell_insts $gate] >= 0
             || [[$gate getMaster] getType] ne "CORE" } {
          continue
        }
        set inside 1
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] && [lsearch -exact $cell_insts [$load getInst]] < 0 } {
            set inside 0
          }
        }
        if { $inside } {
          lappend cell_insts $gate
          set added 1
        }
      }
    }
  }
  return $cell_insts
}

# NEAREST ROW POINT
# The target is the point of any row nearest to the pad pin, measured along
# x plus y, with room left in the row for the cell's instances. A span taken
# by another cell is passed over, since both are fixed.
proc boundary_target { block pin_x pin_y width taken } {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr { min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width) }]
    set y [$box yMin]
    set free 1
    foreach span [dict get $taken $row] {
      if { $x < [lindex $span 1] && [lindex $span 0] < $x + $width } {
        set free 0
      }
    }
    if { !$free } {
      continue
    }
    set distance [expr { abs($x + $width / 2 - $pin_x) + abs($y + [$box dy] / 2 - $pin_y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $x $y $row]
    }
  }
  return $best
}

# PLACEMENT
# The cell is lined up on one row with its multiplexer or tap buffer at the
# end nearest the pin, on the row's sites and with the detailed placer's
# padding between instances.
set padding 0
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set report [open $::env(REPORTS_DIR)/3_boundary_place.rpt w]
puts $report [format "%-48s %-6s %-14s %9s %9s %9s %9s %5s %9s" cell edge pin pin_x pin_y target_x target_y \
  insts target_um]
set moved 0
set taken [dict create]
foreach row [$block getRows] {
  dict set taken $row {}
}
foreach cell $cells {
  lassign $cell prefix edge signal pad_pin anchor
  set cell_insts [boundary_fan_in [linsert [lsearch -all -inline -not -exact [dict get $members $prefix] $anchor] 0 \
    $anchor]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap [expr { 2 * $padding * $site_width }]
  set width [expr { ([llength $cell_insts] + 1) * $gap + $site_width }]
  foreach inst $cell_insts {
    set width [expr { $width + [[$inst getMaster] getWidth] }]
  }
  lassign [$pad_pin getAvgXY] found pin_x pin_y
  lassign [boundary_target $block $pin_x $pin_y $width $taken] distance x y row
  dict lappend taken $row [list $x [expr { $x + $width }]]
  set row_start [[$row getBBox] xMin]
  set x [expr { $row_start + (($x - $row_start + $site_width - 1) / $site_width) * $site_width + $gap }]
  if { $pin_x > $x + $width / 2 } {
    set cell_insts [lreverse $cell_insts]
  }
  set start $x
  foreach inst $cell_insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $x + [[$inst getMaster] getWidth] + $gap }]
    incr moved
  }
  puts $report [format "%-48s %-6s %-14s %9.2f %9.2f %9.2f %9.2f %5d %9.1f" $prefix $edge \
    [[$pad_pin getInst] getName]/[[$pad_pin getMTerm] getName] [expr { $pin_x / double($dbu) }] \
    [expr { $pin_y / double($dbu) }] [expr { $start / double($dbu) }] [expr { $y / double($dbu) }] \
    [llength $cell_insts] [expr { $distance / double($dbu) }]]
}
close $report
puts "Boundary scan: $moved instances of [llength $cells] cells placed beside their pads"

# PIN NETS
# Repair must not buffer the net from a multiplexer to its pad, so that the
# multiplexer stays the last cell before the pin.
foreach cell $cells {
  lassign $cell prefix edge signal pad_pin anchor
  if { [[$pad_pin getMTerm] getName] ne "p2c" } {
    [$pad_pin getNet] setDoNotTouch 1
  }
}
