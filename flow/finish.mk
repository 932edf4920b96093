# SEAL RING AND FILL
# The seal ring is drawn by the kit's script and merged into the top cell
# with the GDS. Metal and active fill are added to the GDS alone, inside the
# seal ring, so the database holds none.
export USE_FILL = 0
export SEAL_GDS = $(OBJECTS_DIR)/sealring.gds

# CORE RING SPACE ON TOPMETAL2
# The ring's two TopMetal2 lines on the north and south sides are cut back
# on their facing edges until they are this far apart, on the routed
# database, before the final report writes 6_final.odb (rule TM2.bR of the
# kit: 5.0 um beside a line wider than 5.0 um over a run of more than 50 um).
export EFP_RING_TM2_SPACE = 5.0      # um
export POST_DENSITY_FILL_TCL = $(FLOW_SCRIPTS)/ring_space.tcl
