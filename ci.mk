# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# The machine's sign-off command judges the finished layout and the views of
# every mode and corner, and its report lands in build/signoff/efp_chip/. The
# own checks and then the strict antenna deck run beside it on the same
# build, each with its log under checks/, and the slew items under the
# bond-pad row are read after it. The target fails when any of them fails,
# after all have ended. The own checks are started by a plain make
# rather than $$(MAKE), so that make -n does not start them.
.PHONY: signoff
signoff: $(STAMP_DIR)/final.done
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/own_checks.rc
	( make --no-print-directory checks > $(CHECKS_DIR)/make_checks.log 2>&1 && \
	  make --no-print-directory antenna-strict > $(CHECKS_DIR)/make_antenna_strict.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/own_checks.rc ) & \
	signoff run signoff/efp_chip.toml --record -j $(NUM_CORES); signoff_rc=$$?; \
	wait; \
	own_rc=$$(cat $(CHECKS_DIR)/own_checks.rc 2>/dev/null || echo missing); \
	make --no-print-directory slew-items > $(CHECKS_DIR)/make_slew_items.log 2>&1; slew_rc=$$?; \
	echo "sign-off command exit $$signoff_rc"; \
	echo "own checks and strict antenna deck exit $$own_rc (make_checks.log, make_antenna_strict.log)"; \
	echo "slew items under the bond-pad row exit $$slew_rc (make_slew_items.log)"; \
	test "$$signoff_rc" = 0 && test "$$own_rc" = 0 && test "$$slew_rc" = 0

# SLEW ITEMS UNDER THE BOND-PAD ROW
# The pending list takes every slew item, since the sign-off cannot judge the
# kit's bond pads. This reads the sign-off's own items and slew reports, and
# fails on any other pin over the limit in any mode and corner; a core pin
# added to a report must fail it. SIGNOFF_OUT names another sign-off output,
# such as a release run's.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/efp_chip
.PHONY: slew-items
slew-items:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_slew_items.py $(SIGNOFF_OUT) 2>&1 | tee $(CHECKS_DIR)/slew_items.log
	python3 scripts/check_slew_items.py $(SIGNOFF_OUT) --bad core-pin > $(CHECKS_DIR)/slew_items_bad.log 2>&1 \
	  && { echo "slew item check passed a core pin over the limit"; exit 1; } \
	  || grep -q "other pin over the limit: _25189_/Y" $(CHECKS_DIR)/slew_items_bad.log \
	  || { echo "slew item check did not name the added core pin"; exit 1; }
	@echo "slew item check failed on the added core pin, as it must"

# OWN CHECKS ON THE FINAL LAYOUT
# Scan shift through every chain, with two bad inputs (two chain links
# exchanged, the scan enable's test mode inverted) seen to fail; memory BIST
# with and without an injected fault; the four-state run after reset, with
# each of its two bad inputs (TAP reset or core reset left out) seen to fail;
# SAMPLE/PRELOAD and EXTEST driven from the BSDL alone, with a copy of the
# BSDL that exchanges two cells seen to fail;
# chain lengths and leakage; the bench workload traced over its full-rate
# window, and the static drop of each rail at 1.25 times the worse of that
# workload and scan shift; the clock insertion by branch at the slow and fast
# corners; the kit's rule TM2.bR on the final GDS, with two wide lines too
# close as the bad input. All on the final netlist, database and GDS.
CHECKS_DIR = $(BUILD_DIR)/checks

# SPARES, ID CELLS AND DECAP
# The specification's decap figures: every 100 um window of the channel holds
# at least this much decap, and plain fill is at most this share of the
# band's and strip's cell-free sites.
DECAP_WINDOW_MIN = 5        # pF
DECAP_FILL_SHARE_MAX = 8    # percent

# Each bad input must fail the item that it breaks: a group moved 400 um
# fails coverage, a missing group the group count, and an ID bit joined to
# its other tie the revision value.
define bad_spares
	for bad in moved:coverage missing:group_count id:revision_value; do \
	  openroad -python -exit -threads 4 scripts/check_spares.py --odb $(1) --only groups --only coverage \
	    --only id --bad $${bad%%:*} > $(2)/spares_bad_$${bad%%:*}.log 2>&1; \
	  grep -q "^FAIL  $$(echo $${bad#*:} | tr _ ' '):" $(2)/spares_bad_$${bad%%:*}.log \
	    || { echo "spare check passed the bad input $${bad%%:*}"; exit 1; }; \
	  echo "spare check failed on the bad input $${bad%%:*}, as it must"; \
	done
endef
.PHONY: checks
checks: $(STAMP_DIR)/final.done $(BSDL_FILE)
	mkdir -p $(CHECKS_DIR)
	python3 scripts/scan_shift_sim.py --netlist $(RESULTS_DIR)/6_final.v \
	  --chains $(RESULTS_DIR)/3_scan_definition.json --work $(CHECKS_DIR)/scan_shift \
	  2>&1 | tee $(CHECKS_DIR)/scan_shift.log
	python3 scripts/scan_shift_sim.py --netlist $(RESULTS_DIR)/6_final.v --bad links \
	  --chains $(RESULTS_DIR)/3_scan_definition.json --work $(CHECKS_DIR)/scan_shift_bad_links \
	  2>&1 | tee $(CHECKS_DIR)/scan_shift_bad_links.log
	python3 scripts/scan_shift_sim.py --netlist $(RESULTS_DIR)/6_final.v --bad test-mode \
	  --chains $(RESULTS_DIR)/3_scan_definition.json --work $(CHECKS_DIR)/scan_shift_bad_test_mode \
	  2>&1 | tee $(CHECKS_DIR)/scan_shift_bad_test_mode.log
	python3 scripts/mbist_sim.py --netlist $(RESULTS_DIR)/6_final.v --work $(CHECKS_DIR)/mbist \
	  2>&1 | tee $(CHECKS_DIR)/mbist.log
	python3 scripts/mbist_sim.py --netlist $(RESULTS_DIR)/6_final.v --work $(CHECKS_DIR)/mbist_fault \
	  --inject-fault 2>&1 | tee $(CHECKS_DIR)/mbist_fault.log
	python3 scripts/four_state.py --netlist $(RESULTS_DIR)/6_final.v --out $(CHECKS_DIR)/four_state \
	  2>&1 | tee $(CHECKS_DIR)/four_state.log
	python3 scripts/four_state.py --netlist $(RESULTS_DIR)/6_final.v --bad trst \
	  --out $(CHECKS_DIR)/four_state_bad_trst 2>&1 | tee $(CHECKS_DIR)/four_state_bad_trst.log
	python3 scripts/four_state.py --netlist $(RESULTS_DIR)/6_final.v --bad rst \
	  --out $(CHECKS_DIR)/four_state_bad_rst 2>&1 | tee $(CHECKS_DIR)/four_state_bad_rst.log
	python3 scripts/bsdl_sim.py --bsdl $(BSDL_FILE) --netlist $(RESULTS_DIR)/6_final.v \
	  --work $(CHECKS_DIR)/bsdl 2>&1 | tee $(CHECKS_DIR)/bsdl.log
	python3 scripts/bsdl_sim.py --bsdl $(BSDL_FILE) --netlist $(RESULTS_DIR)/6_final.v --bad \
	  --work $(CHECKS_DIR)/bsdl_bad_cells 2>&1 | tee $(CHECKS_DIR)/bsdl_bad_cells.log
	openroad -python -exit -threads 4 scripts/check_scan.py --odb $(RESULTS_DIR)/6_final.odb \
	  --report $(BUILD_DIR)/reports/3_scan_chains.json 2>&1 | tee $(CHECKS_DIR)/check_scan.log
	python3 scripts/workload_sim.py --netlist $(RESULTS_DIR)/6_final.v --work $(CHECKS_DIR)/workload \
	  2>&1 | tee $(CHECKS_DIR)/workload.log
	EFP_ODB=$(RESULTS_DIR)/6_final.odb EFP_REPORT_DIR=$(CHECKS_DIR)/power \
	  EFP_ACTIVITY=$(CHECKS_DIR)/workload/workload.vcd openroad -exit -threads 2 scripts/shift_power.tcl \
	  2>&1 | tee $(CHECKS_DIR)/shift_power.log
	EFP_ODB=$(RESULTS_DIR)/6_final.odb EFP_CORNER=slow openroad -exit -threads 4 scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_slow.log
	EFP_ODB=$(RESULTS_DIR)/6_final.odb EFP_CORNER=fast openroad -exit -threads 4 scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_fast.log
	EFP_ODB=$(RESULTS_DIR)/6_final.odb openroad -exit -threads 4 scripts/check_bond_pads.tcl 2>&1 | tee $(CHECKS_DIR)/bond_pads.log
	openroad -python -exit -threads 4 scripts/check_spares.py --odb $(RESULTS_DIR)/6_final.odb --final \
	  --window-min $(DECAP_WINDOW_MIN) --fill-share-max $(DECAP_FILL_SHARE_MAX) \
	  --report $(CHECKS_DIR)/spares.json 2>&1 | tee $(CHECKS_DIR)/spares.log
	$(call bad_spares,$(RESULTS_DIR)/6_final.odb,$(CHECKS_DIR))
	python3 scripts/check_tm2_wide_space.py --gds $(RESULTS_DIR)/6_final.gds --top efp_chip \
	  2>&1 | tee $(CHECKS_DIR)/tm2_wide_space.log
	python3 scripts/check_tm2_wide_space.py --bad 2>&1 | tee $(CHECKS_DIR)/tm2_wide_space_bad.log

# STRICT ANTENNA DECK
# The kit's antenna deck with a diode counted only on the layers where it is
# joined, on the final GDS. It takes about an hour, so it is not part of checks.
.PHONY: antenna-strict
antenna-strict: $(STAMP_DIR)/final.done
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_antenna_strict.py --gds $(RESULTS_DIR)/6_final.gds --top efp_chip \
	  --out $(CHECKS_DIR)/antenna_strict --threads 4 2>&1 | tee $(CHECKS_DIR)/antenna_strict.log
