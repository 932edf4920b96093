# BANKS
# Macro m = 2c + p sits in column c. The even macro (p = 0) is placed in the
# north row unflipped, with its pins on its south edge, and the odd macro in
# the south row mirrored about x, with its pins on its north edge. Both rows
# face the channel that holds the accumulate pipelines.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(EFP_SRAM_MASTER) } {
    continue
  }
  if { ![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 920 "Macro [$inst getName] has no bank index in its name."
  }
  dict set banks $index $inst
}
set bank_count [dict size $banks]
if { $bank_count == 0 || $bank_count % 2 } {
  utl::error FLW 921 "Found $bank_count macros, expected an even number above zero."
}
set columns [expr { $bank_count / 2 }]
set master [[dict get $banks 0] getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]

# GEOMETRY
# Columns are centred on the core with a pitch on the site grid. The north
# row ends at the core's north edge, the south row stands on the routing
# strip, and the channel takes the height between them.
set site_width 0.48
set row_height 3.78
set halo $::env(EFP_MACRO_HALO)
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]

set pitch [expr { ceil(($macro_width + $::env(EFP_MACRO_GAP)) / $site_width) * $site_width }]
set span [expr { ($columns - 1) * $pitch + $macro_width }]
set first_x [expr { $core_left + floor(($core_width - $span) / 2 / $site_width) * $site_width }]
set north_y [expr { $core_bottom + floor(($core_height - $macro_height) / $row_height) * $row_height }]
set south_y [expr { $core_bottom + ceil($::env(EFP_SOUTH_STRIP) / $row_height) * $row_height }]
set channel [expr { $north_y - $south_y - $macro_height }]

# CHANNEL CHECK
# The pipelines, collars and wrappers of all banks must fit in the channel
# at the placement density, beside the halos on both rows.
set bank_area 0.0
foreach inst [$block getInsts] {
  if { [regexp {g_bank\\?\[} [$inst getName]] && [string match CORE* [[$inst getMaster] getType]] } {
    set bank_area [expr { $bank_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu }]
  }
}
set channel_need [expr { $bank_area / $span / $::env(PLACE_DENSITY) + 2 * $halo }]
puts [format "Channel %.2f um high, bank logic needs %.2f um" $channel $channel_need]
if { $channel < $channel_need } {
  utl::error FLW 922 [format "Channel of %.2f um is below the %.2f um that the bank logic needs." \
    $channel $channel_need]
}

# PLACEMENT
set report [open $::env(REPORTS_DIR)/2_macro_place.rpt w]
dict for {index inst} $banks {
  set column [expr { $index / 2 }]
  set x [expr { $first_x + $column * $pitch }]
  if { $index % 2 == 0 } {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts $report [format "%-45s column %d  %-2s  x %9.3f  y %9.3f" [$inst getName] $column $orientation $x $y]
}
puts $report [format "column pitch %.2f um, gap %.2f um, channel %.2f um (bank logic needs %.2f um)" \
  $pitch [expr { $pitch - $macro_width }] $channel $channel_need]
close $report

# HALOS
dict for {index inst} $banks {
  set halo_dbu [expr { round($halo * $dbu) }]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ROUTING STRIP
# A soft blockage keeps the global placer out of the strip under the south
# row, which carries the ADC, spectrum and scan nets to the row ends. Repair
# buffers may still go there. The gaps between columns lose their rows at
# the tapcell step instead.
create_blockage -soft -region [list [expr { $first_x - $halo }] $core_bottom \
  [expr { $first_x + $span + $halo }] [expr { $south_y - $halo }]]
