# ROWS
# Rows are cut around every macro plus its halo, so no cell can enter the halo.
cut_rows -halo_width_x $::env(EFP_MACRO_HALO) -halo_width_y $::env(EFP_MACRO_HALO)

# GAPS BETWEEN COLUMNS
# A row piece with a macro halo at both ends lies in a gap between macro
# columns. Such pieces are removed: the gaps carry only routes and straps, and
# a piece narrower than the strap pitch can miss every VSS strap, which would
# leave its rails unconnected.
set block [ord::get_db_block]
set halo [expr { round($::env(EFP_MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
set site [expr { round(0.48 * [$block getDbUnitsPerMicron]) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left_end 0
  set right_end 0
  foreach keepout $keepouts {
    lassign $keepout low_x low_y high_x high_y
    if { [$box yMin] >= $high_y || [$box yMax] <= $low_y } {
      continue
    }
    if { abs([$box xMin] - $high_x) <= $site } { set left_end 1 }
    if { abs([$box xMax] - $low_x) <= $site } { set right_end 1 }
  }
  if { $left_end && $right_end } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed row pieces between macro columns"
