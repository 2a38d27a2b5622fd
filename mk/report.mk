# Cell counts by unit of one SKU's linked netlist, beside the requirements' estimates, and the logic tiles its flip-flops need

.PHONY: unit-stats

unit-stats: synth
	python3 scripts/unit_stats.py $(FLOW_DIR)/tlsr.json > $(FLOW_DIR)/unit_stats.md
	@cat $(FLOW_DIR)/unit_stats.md
	python3 scripts/tile_demand.py $(FLOW_DIR)/tlsr.json

# External interfaces against the routed I/O delays of one run (after make pnr)
.PHONY: io-check
io-check:
	python3 scripts/check_io_timing.py $(PNR_DIR)
