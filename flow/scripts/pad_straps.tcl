# PAD TO RING STRAPS
# pdngen joins the ring only to pads on the east and west edges, since the
# pads' TopMetal1 is obstructed up to 2 um from their inner edge. Without
# more, every core supply pad on the north and south edges would feed the
# grid through the pad ring's own buses, which costs about 22 mV. Each core
# supply pad is therefore joined straight to its own ring:
#   VDD pads by TopMetal2 from their vdd pin (23.5 to 38.5 um inside the
#     inner edge) to the outer ring, which is VDD
#   VSS pads by TopMetal1 from their vss bus (2 to 20 um inside the inner
#     edge) under the outer ring to the inner ring, which is VSS, with
#     TopVia2 cuts where they cross. The TopMetal1 strap keeps 3 um clear of
#     the core straps of both nets that reach into the ring, so that its cuts
#     never meet pdngen's own.
# Each strap is cut into fingers at most 20 um wide with 4 um between them,
# since the kit's rule Slt.c wants slits in metal wider than 30 um. A single
# strap across a whole pad was 65 um wide and broke it on the first routed
# database.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# RING SIDES
# For each net, the horizontal ring segments north and south of the core.
set ring [dict create]
set core_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [$box getWireShapeType] == "RING" && $layer == "TopMetal2" } {
        set side [expr { [$box yMin] > [$core yMax] ? "north" : "south" }]
        dict set ring $net_name $side [list [$box yMin] [$box yMax]]
      }
      if { [$box getWireShapeType] == "STRIPE" && $layer == "TopMetal1" } {
        lappend core_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Fingers of at most 20 um, 4 um apart, across the span from low to high
proc fingers { low high } {
  set gap [um 4]
  set widest [um 20]
  set count [expr { int(ceil(double($high - $low + $gap) / ($widest + $gap))) }]
  set width [expr { ($high - $low - ($count - 1) * $gap) / $count }]
  set result {}
  for { set i 0 } { $i < $count } { incr i } {
    set left [expr { $low + $i * ($width + $gap) }]
    lappend result [list $left [expr { $left + $width }]]
  }
  return $result
}

set straps 0
set fingers_made 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD }
    sg13g2_IOPadVss { set net_name VSS }
    default { continue }
  }
  set box [$inst getBBox]
  if { [$box yMin] > [$core yMax] } {
    set side north
    set edge [$box yMin]
    set inward -1
  } elseif { [$box yMax] < [$core yMin] } {
    set side south
    set edge [$box yMax]
    set inward 1
  } else {
    continue
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  lassign [dict get $ring $net_name $side] ring_low ring_high

  if { $net_name == "VDD" } {
    # From the outer ring to 30 um inside the pad, over its vdd pin
    set far [expr { $edge - $inward * [um 30] }]
    set near [expr { $inward > 0 ? $ring_high : $ring_low }]
    foreach finger [fingers [expr { [$box xMin] + [um 7.5] }] [expr { [$box xMax] - [um 7.5] }]] {
      lassign $finger left right
      odb::dbSBox_create $swire $top_metal2 $left [expr { min($near, $far) }] $right \
        [expr { max($near, $far) }] STRIPE
      incr fingers_made
    }
  } else {
    # Widest span of the pad clear of the core straps by 3 um
    set spans [list [list [expr { [$box xMin] + [um 3] }] [expr { [$box xMax] - [um 3] }]]]
    foreach strap $core_straps {
      lassign $strap strap_low strap_high
      set clear {}
      foreach span $spans {
        lassign $span low high
        if { $strap_high + [um 3] <= $low || $strap_low - [um 3] >= $high } {
          lappend clear $span
          continue
        }
        if { $strap_low - [um 3] > $low } { lappend clear [list $low [expr { $strap_low - [um 3] }]] }
        if { $strap_high + [um 3] < $high } { lappend clear [list [expr { $strap_high + [um 3] }] $high] }
      }
      set spans $clear
    }
    set best {}
    foreach span $spans {
      if { $best == "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0] } {
        set best $span
      }
    }
    lassign $best left right
    if { $best == "" || $right - $left < [um 10] } {
      utl::error FLW 960 "No room for a VSS strap at [$inst getName]."
    }
    set far [expr { $edge - $inward * [um 19] }]
    set near [expr { $inward > 0 ? $ring_high : $ring_low }]
    foreach finger [fingers $left $right] {
      lassign $finger finger_left finger_right
      odb::dbSBox_create $swire $top_metal1 $finger_left [expr { min($near, $far) }] $finger_right \
        [expr { max($near, $far) }] STRIPE
      incr fingers_made

      # TopVia2 cuts on a 1.96 um pitch where the finger crosses the inner ring
      set pitch [um 1.96]
      for {set x [expr { $finger_left + [um 1.2] }]} {$x <= $finger_right - [um 1.2]} {incr x $pitch} {
        for {set y [expr { $ring_low + [um 1.2] }]} {$y <= $ring_high - [um 1.2]} {incr y $pitch} {
          odb::dbSBox_create $swire $top_via2 $x $y STRIPE
        }
      }
    }
  }
  incr straps
}
puts "Pad to ring straps: $straps, in $fingers_made fingers"

# GRID CHECKS
source $::env(FLOW_SCRIPTS)/check_grid.tcl
