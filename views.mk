# HAND-OFF VIEWS
# Written from the final database into build/efp_chip/views/. Each corner's
# Liberty comes from a session of its own, since with several corners loaded
# the fast view takes its clock-to-output from the slow one. The views, the
# scan chain definition and the delta-IDDQ region table are read back before
# the target passes. The read-back compares the port timing with a sign-off
# timing run on the same database, which it finds in VIEWS_SIGNOFF_TIMING.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_LOG_DIR = $(VIEWS_DIR)/logs
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift mbist bscan
VIEWS_THREADS = 2
VIEWS_SIGNOFF_TIMING ?= $(CURDIR)/build/signoff/efp_chip
VIEWS_OPENROAD = EFP_ODB=$(RESULTS_DIR)/6_final.odb EFP_VIEWS_DIR=$(VIEWS_DIR) \
  openroad -no_init -exit -threads $(VIEWS_THREADS)

VIEW_FILES = $(VIEWS_DIR)/efp_chip.gds $(VIEWS_DIR)/efp_chip.lef $(VIEWS_DIR)/efp_chip.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/efp_chip_$(corner).lib $(VIEWS_DIR)/efp_chip_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/efp_chip_$(mode).sdc)
TEST_DATA_FILES = $(VIEWS_DIR)/scan_chains.json $(VIEWS_DIR)/iddq_regions.csv
BSDL_FILE = $(VIEWS_DIR)/efp_chip.bsdl

.PHONY: views
views: $(VIEW_FILES) $(TEST_DATA_FILES) $(BSDL_FILE)
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS_DIR) --odb $(RESULTS_DIR)/6_final.odb \
	  --signoff-timing $(VIEWS_SIGNOFF_TIMING) --threads $(VIEWS_THREADS) 2>&1 | tee $(VIEWS_LOG_DIR)/check.log

# LAYOUT
# The flow's final GDS already holds the seal ring and the fill.
$(VIEWS_DIR)/efp_chip.gds: $(STAMP_DIR)/final.done
	@mkdir -p $(VIEWS_DIR)
	cp $(RESULTS_DIR)/6_final.gds $@

# ABSTRACT, NETLIST AND PARASITICS
$(VIEWS_DIR)/efp_chip.lef $(VIEWS_DIR)/efp_chip.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/efp_chip_$(corner).spef) &: \
  $(STAMP_DIR)/final.done scripts/views_write.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEWS_OPENROAD) scripts/views_write.tcl 2>&1 | tee $(VIEWS_LOG_DIR)/write.log

# CONSTRAINTS BY MODE
$(VIEWS_DIR)/efp_chip_%.sdc: $(STAMP_DIR)/final.done $(CURDIR)/constraints/efp_chip_%.sdc \
  $(CURDIR)/constraints/efp_chip_func.sdc scripts/views_sdc.tcl scripts/views_libraries.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	EFP_MODE=$* $(VIEWS_OPENROAD) scripts/views_sdc.tcl 2>&1 | tee $(VIEWS_LOG_DIR)/sdc_$*.log

# LIBERTY BY CORNER
$(VIEWS_DIR)/efp_chip_%.lib: $(VIEWS_DIR)/efp_chip_%.spef $(VIEWS_DIR)/efp_chip_func.sdc \
  scripts/views_liberty.tcl scripts/views_libraries.tcl
	EFP_CORNER=$* $(VIEWS_OPENROAD) scripts/views_liberty.tcl 2>&1 | tee $(VIEWS_LOG_DIR)/liberty_$*.log

# TEST PROGRAM DATA
$(TEST_DATA_FILES) &: $(STAMP_DIR)/final.done scripts/views_test_data.py scripts/check_scan.py
	@mkdir -p $(VIEWS_LOG_DIR)
	openroad -python -exit -threads $(VIEWS_THREADS) scripts/views_test_data.py \
	  --odb $(RESULTS_DIR)/6_final.odb --definition $(RESULTS_DIR)/3_scan_definition.json \
	  --report $(BUILD_DIR)/reports/3_scan_chains.json --out $(VIEWS_DIR) \
	  2>&1 | tee $(VIEWS_LOG_DIR)/test_data.log

# BOUNDARY-SCAN DESCRIPTION
# The register's order, cell types and control cell are traced in the final
# netlist from jtag_tdi to jtag_tdo. The instruction codes and the IDCODE are
# read from the TAP's RTL, and the netlist run in make checks holds them to
# the chip.
$(BSDL_FILE): $(STAMP_DIR)/final.done scripts/bsdl_write.py rtl/efp_tap.sv $(PADMAP)
	@mkdir -p $(VIEWS_LOG_DIR)
	python3 scripts/bsdl_write.py --netlist $(RESULTS_DIR)/6_final.v --tap rtl/efp_tap.sv --padmap $(PADMAP) \
	  --out $@ 2>&1 | tee $(VIEWS_LOG_DIR)/bsdl.log
