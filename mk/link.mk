# link_unit: out-of-context timing (core_clk 208 MHz, io_clk and rx_clk 167 MHz)

LINK_DIR := $(BUILD)/link
# ecp5_cells.sv declares DP16KD for read_slang
LINK_RTL := rtl/common/tlsr_pkg.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv \
            rtl/common/ecp5_cells.sv rtl/common/ctrl_dup.sv $(sort $(wildcard rtl/link/*.sv))
LINK_SEED ?= 1

.PHONY: ooc-link link-force

# The signature changes only when an input's content does, so a touched
# file alone does not start a new run.
$(LINK_DIR)/ooc.sig: link-force
	@mkdir -p $(@D)
	@sha256sum $(LINK_RTL) scripts/ooc.sh flow/compares.v flow/fold_resets.ys mk/link.mk | sed 's/$$/ seed $(LINK_SEED)/' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The unit has no pins out of context, so the LPF may leave its ports
# unconstrained. The stamp is written only when every clock meets its target.
$(LINK_DIR)/ooc/pass.stamp: $(LINK_DIR)/ooc.sig
	@mkdir -p $(@D)
	@rm -f $@
	printf 'FREQUENCY PORT "core_clk" 208 MHz;\nFREQUENCY PORT "io_clk" 167 MHz;\nFREQUENCY PORT "rx_clk" 167 MHz;\n' > $(@D)/clocks.lpf
	LPF=$(@D)/clocks.lpf NEXTPNR_ARGS=--lpf-allow-unconstrained SEED=$(LINK_SEED) scripts/ooc.sh link_unit 208 $(@D) $(LINK_RTL)
	touch $@

ooc-link: $(LINK_DIR)/ooc/pass.stamp
