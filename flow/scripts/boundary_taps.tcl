# BOUNDARY TAPS
# Repair at placement buffers a long core-side net of an input pad, and may
# leave the boundary cell's tap buffer behind its new buffer, so that the
# cell would capture the buffer's output rather than the pad's. The tap
# stands beside the pad, so it goes back onto the pad's net, ahead of the
# new buffer. The placement check that follows holds every tap to its pad.
set block [ord::get_db_block]
set place_list $::env(REPORTS_DIR)/3_boundary_place.rpt
if { ![file readable $place_list] } {
  utl::error FLW 976 "No list of boundary-scan cells ($place_list)."
}
set handle [open $place_list]
set placed_cells [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set moved_taps 0
foreach line $placed_cells {
  if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line match prefix edge pad_pin] } {
    utl::error FLW 975 "Unparsed line in $place_list: $line"
  }
  lassign [split $pad_pin /] pad_name pin_name
  if { $pin_name != "p2c" } {
    continue
  }
  set pad_net [[[$block findInst $pad_name] findITerm p2c] getNet]
  set tap [$block findInst $prefix.u_tap]
  if { $tap eq "NULL" } {
    utl::error FLW 974 "No tap buffer $prefix.u_tap for $pad_name."
  }
  set tap_pin [$tap findITerm A]
  set old_net [$tap_pin getNet]
  if { $old_net != $pad_net } {
    $tap_pin disconnect
    $tap_pin connect $pad_net
    puts "Boundary tap [$tap getName] moved from [$old_net getName] onto the pad's net [$pad_net getName]"
    incr moved_taps
  }
}
puts "Boundary taps moved back onto their pads' nets: $moved_taps"
