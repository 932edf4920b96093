# ID CELLS
# The revision's four tie pairs are fixed in one row beside the TAP's IDCODE
# register, as placed globally, each tie-high abutting its tie-low.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sum_x 0
set sum_y 0
set register_count 0
foreach inst [$block getInsts] {
  if { [string match {u_core.u_tap.dr_shift_q*} [string map {"\\" ""} [$inst getName]]] } {
    set box [$inst getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr register_count
  }
}
if { $register_count < 32 } {
  utl::error FLW 992 "Found $register_count flops of the TAP's data register, expected 32 or more."
}
set center_x [expr { $sum_x / $register_count }]
set center_y [expr { $sum_y / $register_count }]

set pairs {}
for { set bit 0 } { $bit < 4 } { incr bit } {
  foreach half {high low} {
    set inst [$block findInst "u_core.u_revision.g_bit\\\[$bit\\\].u_$half"]
    if { $inst == "NULL" } {
      utl::error FLW 993 "ID cell u_core.u_revision.g_bit\[$bit\].u_$half not found."
    }
    lappend pairs $inst
  }
}
set width 0
foreach inst $pairs {
  incr width [[$inst getMaster] getWidth]
}

# FREE SPAN
# The row nearest the register's centre with a span clear of fixed cells.
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && [string match CORE* [[$inst getMaster] getType]] } {
    lappend fixed [$inst getBBox]
  }
}
set best {}
set best_cost {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x0 [expr { $center_x - $width / 2 }]
  set x0 [expr { [$box xMin] + (($x0 - [$box xMin]) / $site_width) * $site_width }]
  set x0 [expr { max([$box xMin], min($x0, [$box xMax] - $width)) }]
  if { [$box xMax] - [$box xMin] < $width } {
    continue
  }
  for { set offset 0 } { $offset < 200 } { incr offset } {
    set found 0
    foreach sign {1 -1} {
      set x [expr { $x0 + $sign * $offset * $site_width }]
      if { $x < [$box xMin] || $x + $width > [$box xMax] } {
        continue
      }
      set clear 1
      foreach other $fixed {
        if { [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]
             && [$other xMin] < $x + $width && $x < [$other xMax] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set cost [expr { abs($x + $width / 2 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2 - $center_y) }]
        if { $best_cost == {} || $cost < $best_cost } {
          set best [list $row $x]
          set best_cost $cost
        }
        set found 1
        break
      }
    }
    if { $found } {
      break
    }
  }
}
if { $best == {} } {
  utl::error FLW 994 "No free span for the ID cells."
}

lassign $best row x
foreach inst $pairs {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
puts [format "ID cells at %.2f %.2f um, %.1f um from the IDCODE register's centre" \
  [expr { double([lindex $best 1]) / $dbu }] [expr { double([[$row getBBox] yMin]) / $dbu }] \
  [expr { double($best_cost) / $dbu }]]
