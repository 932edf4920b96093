# DECOUPLING CELLS
# Decap cells take the free sites of the channel band, over the core's full
# width, and of the south strip before detailed routing, where the router
# keeps M1.b clean around them. The kit's LEF makes them CORE SPACER, so they
# are LOCKED: the ECO stage's remove_fillers then leaves them in place.
# A gap of a few sites is kept free at a fixed pitch along each run of decap,
# for the diodes of the router's antenna repair and the ECO stage's cells.
# Sites left over from a run shorter than a decap_4 and the kept gaps take
# plain fill after routing.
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

# TAKEN SPANS
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# INSERTION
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
      if { $run >= $reserve_pitch && $x + $reserve_sites * $site_width <= $span_low } {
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
      set inst [odb::dbInst_create $block $master decap_[expr { $count_large + $count_small }]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr x [$master getWidth]
      incr run [$master getWidth]
    }
    set x [expr { max($x, $span_high) }]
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
close $report
puts "Inserted $count_large decap_8 and $count_small decap_4 cells, kept $reserved sites free"
