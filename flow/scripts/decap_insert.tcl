# DECOUPLING CELLS
# Decap cells take the free sites of the channel band, over the core's full
# width, and of the south strip before detailed routing, where the router
# keeps M1.b clean around them. The kit's LEF makes them CORE SPACER, so they
# are LOCKED: the ECO stage's remove_fillers then leaves them in place.
# A gap of a few sites is kept free at a fixed pitch along each run of decap,
# for the diodes of the router's antenna repair and the ECO stage's cells.
# Sites left over from a run shorter than a decap_4 and the kept gaps take
# plain fill after routing.
# The channel is tiled into windows as the placement check tiles it (100 um
# from the lower-left corner between the macros' halos, edge remainders
# merged into the last full window). A window whose decap with the gaps would
# fall below the target keeps no gap, so that its own logic's density alone
# sets its decap.
# ORFS sources this hook inside a procedure: the procedures below share these.
global block large small taken reserve_pitch reserve_sites channel_low channel_high strip_high decap_cap \
  count_large count_small reserved channel_left channel_right window_side window_columns window_rows existing
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(EFP_MACRO_HALO) * $dbu) }]
set reserve_pitch [expr { round($::env(EFP_DECAP_RESERVE_PITCH) * $dbu) }]
set reserve_sites $::env(EFP_DECAP_RESERVE_SITES)
set large [$db findMaster sg13g2_decap_8]
set small [$db findMaster sg13g2_decap_4]

# REGION
set core [$block getCoreArea]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set channel_low [$core yMin]
set channel_high [$core yMax]
set strip_high [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    if { [$box yMax] < $middle } {
      set channel_low [expr { max($channel_low, [$box yMax] + $halo) }]
      set strip_high [expr { min($strip_high, [$box yMin] - $halo) }]
    } else {
      set channel_high [expr { min($channel_high, [$box yMin] - $halo) }]
    }
  }
}

set window_side [expr { round($::env(EFP_DECAP_WINDOW) * $dbu) }]
set window_target [expr { $::env(EFP_DECAP_WINDOW_TARGET) * 1000.0 }]   ;# fF
set decap_cap [dict create [$large getName] $::env(EFP_DECAP_CAP_8) [$small getName] $::env(EFP_DECAP_CAP_4)]
set channel_left [$core xMax]
set channel_right [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    set channel_left [expr { min($channel_left, [$box xMin] - $halo) }]
    set channel_right [expr { max($channel_right, [$box xMax] + $halo) }]
  }
}
set window_columns [expr { max(1, ($channel_right - $channel_left) / $window_side) }]
set window_rows [expr { max(1, ($channel_high - $channel_low) / $window_side) }]

# The channel window that holds a point, or {} outside the channel.
proc decap_window { x y } {
  if { $x < $::channel_left || $x > $::channel_right || $y < $::channel_low || $y > $::channel_high } {
    return {}
  }
  set column [expr { min(($x - $::channel_left) / $::window_side, $::window_columns - 1) }]
  set row [expr { min(($y - $::channel_low) / $::window_side, $::window_rows - 1) }]
  return [list $column $row]
}

# TAKEN SPANS
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# DECAP ALREADY PLACED
# The floor placed before global placement counts in each window's sum.
set existing [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [dict exists $decap_cap $name] } {
    set box [$inst getBBox]
    set window [decap_window [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { $window ne {} } {
      set sum [expr { [dict exists $existing $window] ? [dict get $existing $window] : 0.0 }]
      dict set existing $window [expr { $sum + [dict get $decap_cap $name] }]
    }
  }
}

# INSERTION
# One pass packs each row; with place 0 it only sums each window's decap.
# A gap is kept only where its window is not in the list of tight windows.
proc decap_pass { place tight } {
  global block large small taken reserve_pitch reserve_sites channel_low channel_high strip_high decap_cap \
    count_large count_small reserved existing
  set sums $existing
  set count_large 0
  set count_small 0
  set reserved 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if { !(($y >= $channel_low && [$box yMax] <= $channel_high) || [$box yMax] <= $strip_high) } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set spans {}
    if { [dict exists $taken $y] } {
      set spans [lsort -integer -index 0 [dict get $taken $y]]
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $spans {
      lassign $span span_low span_high
      set run 0
      while { $x + [$small getWidth] <= $span_low } {
        set gap_window [decap_window [expr { $x + $reserve_sites * $site_width / 2 }] \
          [expr { $y + [$box dy] / 2 }]]
        if { $run >= $reserve_pitch && $x + $reserve_sites * $site_width <= $span_low
             && ($gap_window eq {} || $gap_window ni $tight) } {
          incr x [expr { $reserve_sites * $site_width }]
          incr reserved $reserve_sites
          set run 0
          continue
        }
        if { $x + [$large getWidth] <= $span_low } {
          set master $large
          incr count_large
        } else {
          set master $small
          incr count_small
        }
        set window [decap_window [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$box dy] / 2 }]]
        if { $window ne {} } {
          set sum [expr { [dict exists $sums $window] ? [dict get $sums $window] : 0.0 }]
          dict set sums $window [expr { $sum + [dict get $decap_cap [$master getName]] }]
        }
        if { $place } {
          set inst [odb::dbInst_create $block $master decap_[expr { $count_large + $count_small }]]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
        }
        incr x [$master getWidth]
        incr run [$master getWidth]
      }
      set x [expr { max($x, $span_high) }]
    }
  }
  return $sums
}

# A dry pass with gaps everywhere finds the windows below the target; the
# second pass inserts, without gaps in those.
set planned [decap_pass 0 {}]
set tight {}
for { set column 0 } { $column < $window_columns } { incr column } {
  for { set row 0 } { $row < $window_rows } { incr row } {
    set window [list $column $row]
    if { ![dict exists $planned $window] || [dict get $planned $window] < $window_target } {
      lappend tight $window
    }
  }
}
set placed [decap_pass 1 $tight]
set lowest {}
dict for {window sum} $placed {
  if { $lowest eq {} || $sum < [lindex $lowest 1] } {
    set lowest [list $window $sum]
  }
}
global_connect

set report [open $::env(REPORTS_DIR)/5_decap.rpt w]
puts $report "decap_8 cells          $count_large"
puts $report "decap_4 cells          $count_small"
puts $report "sites kept free        $reserved"
puts $report [format "channel band           %.2f to %.2f um" [expr { double($channel_low) / $dbu }] \
  [expr { double($channel_high) / $dbu }]]
puts $report [format "strip                  up to %.2f um" [expr { double($strip_high) / $dbu }]]
puts $report [format "channel windows        %d x %d of %.0f um, %d without gaps (below %.2f pF with them)" \
  $window_columns $window_rows [expr { double($window_side) / $dbu }] [llength $tight] [expr { $window_target / 1000 }]]
puts $report [format "lowest window          %.2f pF at column %d row %d" [expr { [lindex $lowest 1] / 1000 }] \
  {*}[lindex $lowest 0]]
close $report
puts "Inserted $count_large decap_8 and $count_small decap_4 cells, kept $reserved sites free"
