# SEAL RING AND FILL
# The seal ring is drawn by the kit's script and merged into the top cell
# with the GDS. Metal and active fill are added to the GDS alone, inside the
# seal ring, so the database holds none.
export USE_FILL = 0
export SEAL_GDS = $(OBJECTS_DIR)/sealring.gds
