# SUPPLY PINS
# Every supply pin of every instance, pads, fillers and macros included, must
# sit on a supply net.
set block [ord::get_db_block]
set loose_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose_pins
    }
  }
}
if { $loose_pins > 0 } {
  utl::error FLW 930 "$loose_pins supply pins are not connected."
}

# CORE GRID
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}
