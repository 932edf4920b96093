# BOUNDARY-SCAN CELLS AFTER RESIZING
# The boundary-scan cells and their fan-in logic are fixed (FIRM) beside their
# pads, instance against instance, so the detailed placer cannot make room
# when repair gives one of them a wider master. Along each row, a fixed
# instance that now overlaps the one before it moves right to that one's end,
# with the detailed placer's padding, and the fixed instances after it follow
# where they overlap in turn, up to the first gap. A moved instance that then
# reaches a locked instance or the row's end stops the flow. Sourced after
# resizing and before the detailed placement of the clock-tree and
# global-route repairs; where nothing grew it moves nothing.
proc efp_boundary_repack {} {
  set block [ord::get_db_block]
  set padding 0
  if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
    set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap [expr { 2 * $padding * $site_width }]

  set rows [dict create]
  set locked [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if { $status ni {FIRM LOCKED FIXED COVER} || ![string match CORE* [[$inst getMaster] getType]] } {
      continue
    }
    set box [$inst getBBox]
    if { $status == "FIRM" } {
      dict lappend rows [$box yMin] [list [$box xMin] $inst]
    } else {
      dict lappend locked [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }

  set moved {}
  dict for {y members} $rows {
    set previous_end {}
    foreach member [lsort -integer -index 0 $members] {
      set inst [lindex $member 1]
      set box [$inst getBBox]
      if { $previous_end ne {} && [$box xMin] < $previous_end + $gap } {
        set x [expr { $previous_end + $gap }]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr { [lindex [$inst getLocation] 0] + $x - [$box xMin] }] [lindex [$inst getLocation] 1]
        $inst setPlacementStatus FIRM
        lappend moved $inst
        set box [$inst getBBox]
      }
      set previous_end [$box xMax]
    }
  }

  foreach inst $moved {
    set box [$inst getBBox]
    set inside 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax] } {
        set inside 1
      }
    }
    if { !$inside } {
      utl::error FLW 995 "Fixed instance [$inst getName] leaves its row after resizing."
    }
    if { [dict exists $locked [$box yMin]] } {
      foreach other [dict get $locked [$box yMin]] {
        lassign $other other_min other_max other_name
        if { $other_min < [$box xMax] && [$box xMin] < $other_max } {
          utl::error FLW 996 "Fixed instance [$inst getName] reaches locked instance $other_name after resizing."
        }
      }
    }
    utl::info FLW 997 [format "Fixed instance %s (%s) moved to x = %.2f um after resizing." [$inst getName] \
      [[$inst getMaster] getName] [expr { [$box xMin] / double([$block getDbUnitsPerMicron]) }]]
  }
  utl::info FLW 998 "[llength $moved] fixed instances moved after resizing."
}

efp_boundary_repack
