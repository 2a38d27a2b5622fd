# Cell counts by unit of one SKU's linked netlist, beside the requirements' estimates, and the logic tiles its flip-flops need

.PHONY: unit-stats

unit-stats: synth
	python3 scripts/unit_stats.py $(FLOW_DIR)/tlsr.json > $(FLOW_DIR)/unit_stats.md
	@cat $(FLOW_DIR)/unit_stats.md
	python3 scripts/tile_demand.py $(FLOW_DIR)/tlsr.json

# External interfaces against the routed I/O delays of one run (after make
# pnr SDF=1)
.PHONY: io-check
io-check:
	$(STAGE) $(PNR_DIR)/io.stamp --in $(PNR_DIR)/io.tsv $(PNR_DIR)/report.json $(PNR_DIR)/crossings.tsv \
	    $(PNR_DIR)/tlsr.sdf $(PNR_DIR)/clocks.tsv scripts/check_io_timing.py --out $(PNR_DIR)/io_check.txt -- \
	  python3 scripts/check_io_timing.py $(PNR_DIR) --output $(PNR_DIR)/io_check.txt
	@tail -n 1 $(PNR_DIR)/io_check.txt

# Hold of every clock with paths of its own, from the SDF of one run (after
# make pnr SDF=1). io_clk_90 clocks only the transmit clock's output
# registers, and no path starts on it.
HOLD_CLOCKS = core_clk io_clk sram_cap_clk RGMII_RXC[0] RGMII_RXC[1] RGMII_RXC[2] QSPI_SCLK OSC_25M

.PHONY: hold-check
hold-check:
	$(STAGE) $(PNR_DIR)/hold.stamp --in $(PNR_DIR)/tlsr.sdf $(PNR_DIR)/clocks.tsv scripts/path_stats.py --out $(PNR_DIR)/hold.txt -- \
	  python3 scripts/path_stats.py $(PNR_DIR)/tlsr.sdf --clocks $(PNR_DIR)/clocks.tsv --hold --top 1 --output $(PNR_DIR)/hold.txt \
	    $(foreach clock,$(HOLD_CLOCKS),--clock '$(clock)')
	@grep '^hold on' $(PNR_DIR)/hold.txt
