# ANTENNAS
# Diodes go in at 30% below the rule's ratio, so that detailed routing, which
# may take longer paths than the guides, rarely breaks it again.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
