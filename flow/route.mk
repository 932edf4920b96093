# GLOBAL ROUTE
# Layer adjustments are in fastroute.tcl. Antennas are repaired in the hook
# with a ratio margin, in place of the stock repair without one.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna_repair.tcl

# DETAILED ROUTE
# Every repair round after detailed routing reroutes the design, so one round
# is allowed there.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# FILLER CELLS
# Plain fill cells only, since the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
