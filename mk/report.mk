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

# Hold of every clock with paths of its own, from the SDF of one run (after
# make pnr with --sdf). io_clk_90 clocks only the transmit clock's output
# registers, and no path starts on it.
HOLD_CLOCKS = core_clk io_clk sram_cap_clk RGMII_RXC[0] RGMII_RXC[1] RGMII_RXC[2] QSPI_SCLK OSC_25M

.PHONY: hold-check
hold-check:
	@test -f $(PNR_DIR)/tlsr.sdf || { echo "hold-check: no SDF in $(PNR_DIR) (pnr with --sdf)"; exit 1; }
	@status=0; for clock in $(HOLD_CLOCKS); do \
	  python3 scripts/path_stats.py $(PNR_DIR)/tlsr.sdf --clocks $(PNR_DIR)/clocks.tsv --clock "$$clock" --hold --top 1 \
	    > $(PNR_DIR)/hold_$$clock.txt || status=1; \
	  head -n 1 $(PNR_DIR)/hold_$$clock.txt; \
	  grep -q " 0 failing" $(PNR_DIR)/hold_$$clock.txt || status=1; \
	done; exit $$status
