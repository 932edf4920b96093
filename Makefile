.DEFAULT_GOAL := place
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# SETTINGS
# Detailed routing gives a different result for each thread count, so the
# count is fixed.
override NUM_CORES := 8
BUILD_DIR ?= $(CURDIR)/build/efp_chip
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))
SDC_FILE ?= $(CURDIR)/constraints/efp_chip_flow.sdc
PADMAP = $(CURDIR)/flow/padmap.csv
FLOW_SCRIPTS = $(CURDIR)/flow/scripts
STAMP_DIR = $(BUILD_DIR)/stamps
RESULTS_DIR = $(BUILD_DIR)/results

# Results, logs and reports all land under BUILD_DIR, whatever the design's
# nickname and flow variant.
ORFS = cd $(BUILD_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_CONFIG) NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD_DIR) \
  RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, never on dates
# alone. Each stage's input list is hashed into a stamp file that is
# rewritten only when the hash differs.
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) $(DESIGN_CONFIG) $(FLOW_SCRIPTS)/synth_keep.tcl
FLOORPLAN_INPUTS = $(STAMP_DIR)/synth.done $(SDC_FILE) $(DESIGN_CONFIG) $(PADMAP) \
  $(addprefix $(FLOW_SCRIPTS)/,floorplan_size.tcl pad_ring.tcl scan_replace.tcl \
  make_tracks.tcl fastroute.tcl macro_place.tcl cut_rows.tcl power_grid.tcl pad_straps.tcl \
  check_grid.tcl)
PLACE_INPUTS = $(STAMP_DIR)/floorplan.done $(DESIGN_CONFIG) $(SDC_FILE) \
  $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl boundary_place.tcl check_place.tcl fixed_cells.tcl \
  spare_place.tcl decap_floor.tcl id_place.tcl global_place_post.tcl boundary_taps.tcl boundary_repack.tcl)
CTS_INPUTS = $(STAMP_DIR)/place.done $(DESIGN_CONFIG) $(CURDIR)/flow/cts.mk $(SDC_FILE) \
  $(addprefix $(FLOW_SCRIPTS)/,cts_repair.tcl scan_input_taps.tcl spare_clock.tcl boundary_repack.tcl)
GRT_INPUTS = $(STAMP_DIR)/cts.done $(DESIGN_CONFIG) $(CURDIR)/flow/route.mk \
  $(addprefix $(FLOW_SCRIPTS)/,fastroute.tcl grt_repair.tcl scan_input_taps.tcl boundary_repack.tcl)
ROUTE_INPUTS = $(STAMP_DIR)/grt.done $(DESIGN_CONFIG) $(CURDIR)/flow/route.mk $(FLOW_SCRIPTS)/decap_insert.tcl
ECO_INPUTS = $(STAMP_DIR)/route.done $(DESIGN_CONFIG) $(CURDIR)/flow/eco.mk \
  $(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_corner.tcl)
FINAL_INPUTS = $(STAMP_DIR)/eco.done $(DESIGN_CONFIG) $(CURDIR)/flow/finish.mk \
  $(addprefix $(FLOW_SCRIPTS)/,ring_space.tcl active_fill.py)

YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -n 1)

# Each make writes its own scratch file, so that two at once in one build
# folder cannot read each other's half-written list as a change.
define record_inputs
	@mkdir -p $(STAMP_DIR)
	@scratch=$@.$$$$; { sha256sum $(1) && echo "$(2)"; } > $$scratch; \
	  if cmp -s $$scratch $@; then rm -f $$scratch; else mv $$scratch $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/synth.inputs: FORCE
	$(call record_inputs,$(SYNTH_INPUTS),$(YOSYS_VERSION) $(OPENROAD_VERSION))

$(STAMP_DIR)/floorplan.inputs: $(STAMP_DIR)/synth.done FORCE
	$(call record_inputs,$(FLOORPLAN_INPUTS),$(OPENROAD_VERSION))

$(STAMP_DIR)/place.inputs: $(STAMP_DIR)/floorplan.done FORCE
	$(call record_inputs,$(PLACE_INPUTS),$(OPENROAD_VERSION))

$(STAMP_DIR)/cts.inputs: $(STAMP_DIR)/place.done FORCE
	$(call record_inputs,$(CTS_INPUTS),$(OPENROAD_VERSION))

$(STAMP_DIR)/grt.inputs: $(STAMP_DIR)/cts.done FORCE
	$(call record_inputs,$(GRT_INPUTS),$(OPENROAD_VERSION))

$(STAMP_DIR)/route.inputs: $(STAMP_DIR)/grt.done FORCE
	$(call record_inputs,$(ROUTE_INPUTS),$(OPENROAD_VERSION))

$(STAMP_DIR)/eco.inputs: $(STAMP_DIR)/route.done FORCE
	$(call record_inputs,$(ECO_INPUTS),$(OPENROAD_VERSION))

$(STAMP_DIR)/final.inputs: $(STAMP_DIR)/eco.done FORCE
	$(call record_inputs,$(FINAL_INPUTS),$(OPENROAD_VERSION) $(shell klayout -v 2>/dev/null))

# STAGES
# Each stage is rerun from scratch with the flow's do- targets, which ignore
# file dates. A stamp holds the hash of the stage's main result.
.PHONY: synth floorplan place cts grt route eco final gds views place-image final-image ci-place clean

synth: $(STAMP_DIR)/synth.done
floorplan: $(STAMP_DIR)/floorplan.done
place: $(STAMP_DIR)/place.done
cts: $(STAMP_DIR)/cts.done
grt: $(STAMP_DIR)/grt.done
route: $(STAMP_DIR)/route.done
eco: $(STAMP_DIR)/eco.done
final gds: $(STAMP_DIR)/final.done

$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.inputs
	@mkdir -p $(BUILD_DIR)
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	sha256sum $(RESULTS_DIR)/1_2_yosys.v > $@

$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.inputs
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	sha256sum $(RESULTS_DIR)/2_floorplan.odb > $@

$(STAMP_DIR)/place.done: $(STAMP_DIR)/place.inputs
	$(ORFS) clean_place
	$(ORFS) do-place
	sha256sum $(RESULTS_DIR)/3_place.odb > $@

$(STAMP_DIR)/cts.done: $(STAMP_DIR)/cts.inputs
	$(ORFS) clean_cts
	$(ORFS) do-cts
	sha256sum $(RESULTS_DIR)/4_cts.odb > $@

$(STAMP_DIR)/grt.done: $(STAMP_DIR)/grt.inputs
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	sha256sum $(RESULTS_DIR)/5_1_grt.odb > $@

$(STAMP_DIR)/route.done: $(STAMP_DIR)/route.inputs
	rm -f $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_3_fillcell.odb $(RESULTS_DIR)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell
	sha256sum $(RESULTS_DIR)/5_3_fillcell.odb > $@

# ECO
# The last misses are repaired on the routed database, with each corner
# extracted and timed in a session of its own, and only the changed nets are
# routed again. 5_route.odb is written only if no check is worse after it.
$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.inputs
	rm -f $(RESULTS_DIR)/5_route.* $(BUILD_DIR)/reports/5_eco.rpt
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	sha256sum $(RESULTS_DIR)/5_route.odb > $@

# FINAL DATABASE AND GDS
# The seal ring spans the die, whose size is read from the final DEF. The
# kit's seal ring cell takes its width along y and its height along x. Fill
# is added to the merged GDS alone, inside the seal ring and in the top cell:
# metal by the kit's filler, then Activ, GatPoly and the Metal1 and Metal5
# that the filler leaves out by an own script, since the kit's Activ and
# GatPoly step runs flat over the whole die and takes far too long at this size.
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FILL_ARGS ?= -rd no_activ

$(STAMP_DIR)/final.done: $(STAMP_DIR)/final.inputs
	rm -f $(RESULTS_DIR)/6_* $(BUILD_DIR)/objects/sealring.gds
	$(ORFS) do-finish
	read -r die_x die_y < <(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	  /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit }' $(RESULTS_DIR)/6_final.def) && \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die_y -rd height=$$die_x \
	  -rd output=$(BUILD_DIR)/objects/sealring.gds 2>&1 | tee $(BUILD_DIR)/logs/6_sealring.log
	$(ORFS) do-gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py $(FILL_ARGS) -rd output_file=$(BUILD_DIR)/objects/6_2_metal_fill.gds \
	  $(RESULTS_DIR)/6_1_merged.gds 2>&1 | tee $(BUILD_DIR)/logs/6_fill.log
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/active_fill.py --input $(BUILD_DIR)/objects/6_2_metal_fill.gds \
	  --output $(RESULTS_DIR)/6_final.gds 2>&1 | tee -a $(BUILD_DIR)/logs/6_fill.log
	sha256sum $(RESULTS_DIR)/6_final.gds > $@

# HAND-OFF VIEWS
include views.mk

# PICTURE
PYTHON_EXE ?= python3
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# Cells are coloured by unit in both pictures; the final one shows the routed
# database without fill.
place-image: $(BUILD_DIR)/place.png
final-image: $(BUILD_DIR)/final_units.png

$(BUILD_DIR)/place.png: $(STAMP_DIR)/place.done $(FLOW_SCRIPTS)/place_image.py
	echo "read_db $(RESULTS_DIR)/3_place.odb; write_def $(BUILD_DIR)/objects/3_place.def" \
	  | openroad -no_init -exit -threads $(NUM_CORES)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/place_image.py --def $(BUILD_DIR)/objects/3_place.def --units --width 1400 \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --output $@ 2>&1 | grep -v "No mapping for layer"

$(BUILD_DIR)/final_units.png: $(STAMP_DIR)/final.done $(FLOW_SCRIPTS)/place_image.py
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/place_image.py --def $(RESULTS_DIR)/6_final.def --units --width 1400 \
	  $(addprefix --lef ,$(IMAGE_LEFS)) --output $@ 2>&1 | grep -v "No mapping for layer"

# CI
# Placement stops by itself on unconstrained endpoints, constraints that
# match nothing, illegal macros and unconnected supplies. The floorplan
# check then holds the placed design to the floorplan and scan targets, and
# the spare check the spare groups, their reach and the ID cells.
ci-place: place
	openroad -python -exit -threads $(NUM_CORES) scripts/check_floorplan.py \
	  --odb $(RESULTS_DIR)/3_place.odb --floorplan-odb $(RESULTS_DIR)/2_1_floorplan.odb \
	  --config $(DESIGN_CONFIG) --padmap $(PADMAP)
	openroad -python -exit -threads 4 scripts/check_scan.py \
	  --odb $(RESULTS_DIR)/3_place.odb --report $(BUILD_DIR)/reports/3_scan_chains.json
	openroad -python -exit -threads 4 scripts/check_spares.py --odb $(RESULTS_DIR)/3_place.odb
	mkdir -p $(BUILD_DIR)/checks
	$(call bad_spares,$(RESULTS_DIR)/3_place.odb,$(BUILD_DIR)/checks)

clean:
	rm -rf $(BUILD_DIR)

# CONTINUOUS INTEGRATION AND SIGN-OFF
include ci.mk
