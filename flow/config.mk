# DESIGN
export DESIGN_NAME = efp_chip
export PLATFORM    = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/efp_chip_flow.sdc

# LIBRARIES
SRAM_NAME  = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  += $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# The pad Liberty comes from the kit, as sign-off reads it. Unlike the
# platform's copy it marks every pad dont_use.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib \
                       $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Synthesis is flat. Flattening keeps the full instance path, joined by dots,
# on every register, macro and kit cell, which is how the constraints name
# them. Kept module boundaries would rename them with slashes.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
export EFP_CORE_WIDTH     = 4812.96    # um, outline at RTL freeze: 10027 sites
export EFP_CORE_HEIGHT    = 1205.82    # um, 319 rows
export EFP_UTILIZATION    = 53         # percent, cells and macros over the core at RTL freeze
export EFP_UTILIZATION_SLACK = 2       # points that the netlist may add before the outline is too small
export EFP_CORE_TO_PAD    = 40         # um from the pads' inner edge to the core, before snapping
export EFP_MACRO_GAP      = 60         # um between macro columns
export EFP_MACRO_HALO     = 10         # um around every macro
export EFP_SOUTH_STRIP    = 60         # um between the south macro row and the core edge
export EFP_PADMAP         = $(PROJECT_DIR)/flow/padmap.csv
export EFP_SRAM_MASTER    = $(SRAM_NAME)
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan_size.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MAKE_TRACKS        = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO   = $(EFP_MACRO_HALO) $(EFP_MACRO_HALO)
export TAPCELL_TCL        = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/power_grid.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/pad_straps.tcl
export DONT_BUFFER_PORTS  = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal2

# PLACEMENT
# Global placement is not timing driven. Until the chains are stitched every
# scan input loops back to its own flop, and the timing-driven passes would
# weight those placeholder nets like real ones.
# The placer counts the decap floor below as taken, so that the logic fills
# at most this share of the other sites of a bin. With the floor's quarter of
# the channel, 0.60 gives the logic about the room per area that 0.55 gave
# without it.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_place.tcl

# BOUNDARY-SCAN CELLS
# The cells are fixed beside their pads before global placement, so that the
# placer pulls the logic that drives the output pads toward them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/fixed_cells.tcl
# Repair may give a fixed cell's instance a wider master; the instances after
# it in its row then move right before detailed placement.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/boundary_repack.tcl

# DECAP FLOOR
# At a density of 0.55 and with decap only in the sites that routing left
# free, the accumulators and collars above the south macro row filled 72% of
# a 100 um window after repair, which left 4.62 pF of decap there against the
# specification's 5 pF; a density of 0.50 freed only 2% of that window at
# placement. A block of two decap_8 every 64 sites (30.72 um) of each channel
# row takes a quarter of its sites before global placement: 3 or 4 blocks in
# each of a window's 26 rows, at least 5.27 pF at the slow corner. The gap of
# 23 um between blocks holds the widest flop (19.2 um).
export EFP_DECAP_FLOOR_CELLS = 2
export EFP_DECAP_FLOOR_PITCH = 64   # sites

# SPARE CELLS
# Groups of spare gates and flops are fixed with the boundary cells, on a grid
# that keeps every cell of the design within this Manhattan distance of one.
export EFP_SPARE_REACH = 150   # um

# A buffer that repair puts beside a north pad lands above a macro column,
# about 160 rows from the nearest free site, which is beyond the stock
# window of 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 500}

# SCAN INPUTS
# Buffer that takes each chain's first scan data pin off its ADC pad's net.
export EFP_SCAN_INPUT_BUFFER = sg13g2_buf_4

# REPAIR MARGINS
# On the first routed database the sign-off found SRAM DOUT nets 34% over
# their pin's capacitance limit and slews over the limits that repair had
# met on placement estimates. Repair therefore keeps these margins (percent)
# on the limits at every stage.
export CAP_MARGIN  = 35
export SLEW_MARGIN = 30

# LATER STAGES
# The clock tree, routing and finishing settings are kept in files of their
# own, so that changing them reruns only their stage and those after it.
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/finish.mk
include $(PROJECT_DIR)/flow/eco.mk
