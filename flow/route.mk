# GLOBAL ROUTE
# Layer adjustments are in fastroute.tcl. Repair and antenna repair run in the
# hook, in place of the stock ones.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl

# DETAILED ROUTE
# Detailed routes are longer than the guides on some fanout nets, and one
# round of diodes after routing left 31 nets over the ratio. Each round
# reroutes around its diodes, so three are allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILLER CELLS
# Plain fill cells only, since the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
