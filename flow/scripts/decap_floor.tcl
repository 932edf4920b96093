# DECAP FLOOR
# A share of the channel's sites takes decap before global placement, so that
# every 100 um window of the channel holds the specification's minimum
# whatever the logic's density there. Blocks of abutting decap_8 cells stand
# at a fixed pitch along each row of the channel, staggered by half a pitch
# from row to row, LOCKED as the decap inserted before detailed routing. A
# block that would overlap a boundary or spare cell moves along its row to
# the next clear position within its pitch, or is left out and counted.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(EFP_MACRO_HALO) * $dbu) }]
set master [$db findMaster sg13g2_decap_8]
set block_cells $::env(EFP_DECAP_FLOOR_CELLS)
set pitch_sites $::env(EFP_DECAP_FLOOR_PITCH)

# CHANNEL
# Between the halos of the two macro rows, and between the outer halos of
# the macros' columns, as the placement check finds it.
set core [$block getCoreArea]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set channel_low [$core yMin]
set channel_high [$core yMax]
set channel_left [$core xMax]
set channel_right [$core xMin]
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    if { [$box yMax] < $middle } {
      set channel_low [expr { max($channel_low, [$box yMax] + $halo) }]
    } else {
      set channel_high [expr { min($channel_high, [$box yMin] - $halo) }]
    }
    set channel_left [expr { min($channel_left, [$box xMin] - $halo) }]
    set channel_right [expr { max($channel_right, [$box xMax] + $halo) }]
    incr macros
  }
}
if { $macros == 0 || $channel_high <= $channel_low || $channel_right <= $channel_left } {
  utl::error FLW 979 "Decap floor: no channel between the macro rows ($macros macros)."
}

# CELLS ALREADY FIXED
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# BLOCKS
set block_width [expr { $block_cells * [$master getWidth] }]
set placed 0
set moved 0
set missed 0
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if { $y < $channel_low || [$box yMax] > $channel_high } {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set pitch [expr { $pitch_sites * $site_width }]
  set spans {}
  if { [dict exists $taken $y] } {
    set spans [dict get $taken $y]
  }
  set left [expr { [$box xMin] + (max(0, $channel_left - [$box xMin]) + $site_width - 1) / $site_width * $site_width }]
  set right [expr { min([$box xMax], $channel_right) }]
  set start [expr { $left + ($row_index % 2) * ($pitch_sites / 2) * $site_width }]
  incr row_index
  for { set target $start } { $target + $block_width <= $right } { incr target $pitch } {
    set found {}
    for { set x $target } { $x + $block_width <= min($right, $target + $pitch) } { incr x $site_width } {
      set clear 1
      foreach span $spans {
        if { [lindex $span 0] < $x + $block_width && $x < [lindex $span 1] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set found $x
        break
      }
    }
    if { $found eq {} } {
      incr missed
      continue
    }
    if { $found != $target } {
      incr moved
    }
    for { set cell 0 } { $cell < $block_cells } { incr cell } {
      set inst [odb::dbInst_create $block $master decap_floor_$placed]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr { $found + $cell * [$master getWidth] }] $y
      $inst setPlacementStatus LOCKED
      incr placed
    }
  }
}
global_connect

set report [open $::env(REPORTS_DIR)/3_decap_floor.rpt w]
puts $report "decap_8 cells          $placed"
puts $report "blocks moved           $moved"
puts $report "blocks left out        $missed"
puts $report [format "block                  %d cells every %d sites" $block_cells $pitch_sites]
puts $report [format "channel                %.2f to %.2f um by %.2f to %.2f um" \
  [expr { double($channel_left) / $dbu }] [expr { double($channel_right) / $dbu }] \
  [expr { double($channel_low) / $dbu }] [expr { double($channel_high) / $dbu }]]
close $report
puts "Decap floor: $placed decap_8 cells in the channel, $moved blocks moved, $missed left out"
