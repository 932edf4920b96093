# PAD SUPPLIES
# The pad ring's abutted supply buses join the core and I/O supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD MAP
# Each signal pad is found through the port net that it drives or receives,
# each supply pad by its instance name (VDD_0 is u_pad_vdd_0).
set block [ord::get_db_block]
set handle [open $::env(EFP_PADMAP)]
set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle

set pad_rows [dict create south {} north {} east {} west {}]
foreach row $rows {
  lassign [split [string trim $row] ","] edge position signal cell
  set bterm [$block findBTerm $signal]
  set pad_inst NULL
  if { $bterm != "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
        set pad_inst [$iterm getInst]
      }
    }
  } else {
    set pad_inst [$block findInst "u_pad_[string tolower $signal]"]
  }
  if { $pad_inst == "NULL" } {
    utl::error FLW 910 "No pad instance found for $signal."
  }
  if { [[$pad_inst getMaster] getName] != $cell } {
    utl::error FLW 911 "Pad of $signal is [[$pad_inst getMaster] getName], the pad map says $cell."
  }
  dict lappend pad_rows $edge [list $position [$pad_inst getName]]
}

# IO ROWS
# Rows start inside the seal ring offset and the bond pads.
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# PADS
# South and north run west to east, east and west run south to north, which
# is the order in which place_pads spreads them along its row.
foreach {edge row} {south IO_SOUTH north IO_NORTH east IO_EAST west IO_WEST} {
  set names {}
  foreach entry [lsort -integer -index 0 [dict get $pad_rows $edge]] {
    lappend names [lindex $entry 1]
  }
  place_pads -row $row {*}$names
}

# CORNERS AND FILLERS
# Fillers also separate supply pads from their neighbours, since some of the
# kit's supply pads break its rules where they abut another pad.
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS AND PORTS
# A port, signal or supply, is made on each bond pad. The pad commands look
# names up as patterns, so the escapes of bus indices are dropped.
set pad_insts {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { [string match PAD* $type] && $type != "PAD_SPACER" } {
    lappend pad_insts [string map {\\ {}} [$inst getName]]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_insts -offset "5.0 -$::env(IO_BONDPAD_SIZE)"

remove_io_rows
