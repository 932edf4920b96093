# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# The machine's sign-off command judges the finished layout and the views of
# every mode and corner. Its report lands in build/signoff/efp_chip/.
.PHONY: signoff
signoff: $(STAMP_DIR)/final.done
	signoff run signoff/efp_chip.toml -j $(NUM_CORES)
