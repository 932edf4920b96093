# BOUNDARY-SCAN TAPS
# Each boundary cell reads its pin through a buffer of its own, which keeps the
# cell's wire off the pad's data net and off the clock trees. Buffer removal
# below would merge those buffers into the pad nets, so they are kept.
set tap_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_core\.u_boundary\..*_tap$} [$inst getName]] } {
    $inst setDoNotTouch true
    incr tap_count
  }
}
if { $tap_count != 28 } {
  utl::error FLW 985 "Found $tap_count boundary-scan tap buffers, expected 28."
}

# ID CELLS
# The revision's tie pairs stay as synthesis gave them: the flow's tie fanout
# repair would otherwise give each load a tie cell of its own, and a later
# metal-only change of the revision must find the pairs in place.
set id_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if { [regexp {^u_core\.u_revision\.g_bit\[[0-3]\]\.u_(high|low)$} $name] } {
    $inst setDoNotTouch true
    incr id_count
  }
}
if { $id_count != 8 } {
  utl::error FLW 986 "Found $id_count revision ID cells, expected 8."
}

# ABC BUFFERS
# Remove them before counting, so the core is sized on the cells that the
# floorplan keeps. The flow's own call later finds nothing left to remove.
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# CELL AND MACRO AREA
# Two changes later in this stage are counted ahead: a flop counts at the
# area of its scan twin, and a tie cell once for every pin it drives, since
# the flow gives each tied pin its own tie cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set copies 1
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if { [string match sg13g2_df* [$master getName]] && $twin != "NULL" } {
    set master $twin
  }
  if { [string match sg13g2_tie* [$master getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set copies [expr { max(1, [llength [[$iterm getNet] getITerms]] - 1) }]
      }
    }
  }
  set area [expr { $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  switch -glob -- [$master getType] {
    CORE* {
      set cell_area [expr { $cell_area + $area }]
      incr cell_count $copies
    }
    BLOCK* { set macro_area [expr { $macro_area + $area }] }
  }
}

# CORE
# The outline is fixed at the one of RTL freeze, so that a late fix cannot
# move it. The netlist's own area must still fit it near the starting
# utilization.
set core_width $::env(EFP_CORE_WIDTH)
set core_height $::env(EFP_CORE_HEIGHT)
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
if { $utilization > $::env(EFP_UTILIZATION) + $::env(EFP_UTILIZATION_SLACK) } {
  utl::error FLW 902 [format "The netlist fills %.2f%% of the fixed core, over %s%% plus %s points." \
    $utilization $::env(EFP_UTILIZATION) $::env(EFP_UTILIZATION_SLACK)]
}

# DIE
# The margin from die edge to core holds the seal ring offset, the bond pads,
# the pads and the gap for the core ring. It snaps up to 30.24 um, the least
# common multiple of site width and row height, so that rows and tracks line
# up from the die origin.
set ring_depth [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) }]
set margin_grid 30.24
set margin [expr { ceil(($ring_depth + $::env(EFP_CORE_TO_PAD)) / $margin_grid) * $margin_grid }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

# PAD FIT
set handle [open $::env(EFP_PADMAP)]
set pad_lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set corner_depth [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) }]
foreach edge {south north east west} {
  set count [llength [lsearch -all -glob $pad_lines "$edge,*"]]
  if { $edge == "south" || $edge == "north" } {
    set row_length [expr { $die_width - 2 * $corner_depth }]
  } else {
    set row_length [expr { $die_height - 2 * $corner_depth }]
  }
  if { $count * $::env(IO_WIDTH) > $row_length } {
    utl::error FLW 901 "$count pads do not fit on the $edge edge ($row_length um)."
  }
}

set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "standard cells        %d" $cell_count]
puts $report [format "cell area             %.0f um2" $cell_area]
puts $report [format "macro area            %.0f um2" $macro_area]
puts $report [format "core                  %.2f x %.2f um" $core_width $core_height]
puts $report [format "die                   %.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization           %.2f %%" $utilization]
puts $report [format "aspect ratio          %.3f" [expr { $core_width / $core_height }]]
close $report
puts "Core area $::env(CORE_AREA), die area $::env(DIE_AREA)"
