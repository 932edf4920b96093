# REPAIR ON GLOBAL ROUTES
# The stock repair in this step legalizes with the default search window, in
# which a buffer dropped on a long wire over a macro finds no site. The same
# repair runs here with a window wide enough to leave the macro.
set displacement {1000 500}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Routed slews on route 4 came up to 3% over the limit on eight nets that
# this repair had met with the 30% margin, so it keeps 45% here.
set ::env(SLEW_MARGIN) 45
repair_design_helper
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/boundary_repack.tcl
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
source $::env(FLOW_SCRIPTS)/scan_input_taps.tcl
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/boundary_repack.tcl
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ANTENNAS
# Diodes go in at 30% below the rule's ratio, so that detailed routing, which
# may take longer paths than the guides, rarely breaks it again.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The diodes' master is new to the database, and its pin access classes were
# numbered in memory order, so two builds of route 5 wrote global-route
# databases that differed in those numbers alone. Pin access is built again
# to number them in a fixed order.
pin_access

# REPORTS
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
