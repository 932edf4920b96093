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

# DECOUPLING CELLS
# Inserted before detailed routing, since as fill after routing they broke
# M1.b. One gap of four sites every 50 um of decap is kept for the router's
# antenna diodes and the ECO stage's cells.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap_insert.tcl
export EFP_DECAP_RESERVE_PITCH = 50   # um
export EFP_DECAP_RESERVE_SITES = 4

# FILLER CELLS
# Plain fill takes the sites that decap leaves.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
