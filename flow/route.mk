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
# A gap is kept only after 50 um of unbroken decap, so a window of dense
# logic has few. A window that would hold less than the target with its gaps
# keeps none; the target is the specification's minimum of 5 pF plus 10% for
# decap that the ECO stage removes. The capacitances are the slow corner's,
# as in the specification. On the routed database of the first build of
# release 2.1 the two windows below the target held no gap, so the rule
# changed nothing there (4.62 pF in the lowest).
export EFP_DECAP_WINDOW = 100          # um, as the placement check tiles the channel
export EFP_DECAP_WINDOW_TARGET = 5.5   # pF
export EFP_DECAP_CAP_8 = 33.77         # fF
export EFP_DECAP_CAP_4 = 17.07         # fF

# FILLER CELLS
# Plain fill takes the sites that decap leaves.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
