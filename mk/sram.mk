# Out-of-context timing of the SRAM unit, the engine slot and the egress crossbar

SRAM_OOC      = $(BUILD)/sram/ooc
SRAM_STAGE    = python3 scripts/run_stage.py
ECP5_CELLS    = $(shell yosys-config --datdir)/ecp5

SRAM_UNIT_RTL = rtl/common/tlsr_pkg.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv \
                rtl/top/ecp5/sram_io.sv rtl/sram/sram_ctrl.sv rtl/sram/sram_unit.sv
SLOT_RTL      = rtl/common/tlsr_pkg.sv rtl/common/ecp5_cells.sv rtl/common/cdc_sync.sv rtl/common/ctrl_dup.sv rtl/common/slot_fifo.sv \
                rtl/engine/engine_slot.sv
SLOT_AES_RTL  = $(SLOT_RTL) $(sort $(wildcard rtl/engine/aes_*.sv)) rtl/engine/ghash_mul.sv
SLOT_CHA_RTL  = $(SLOT_RTL) $(sort $(wildcard rtl/engine/chacha_*.sv)) rtl/engine/poly1305_mac.sv
XBAR_RTL      = rtl/common/tlsr_pkg.sv rtl/engine/egress_xbar.sv

.PHONY: ooc-sram ooc-sram-unit ooc-egress-xbar ooc-slot-aes ooc-slot-chacha

ooc-sram: ooc-sram-unit ooc-egress-xbar ooc-slot-aes ooc-slot-chacha

# read_slang does not know the I/O primitives of the ECP5 cell library, so
# their port lists are taken from the installed Yosys as empty modules, which
# synth_ecp5 then replaces with its own cells. TRELLIS_FF (placed by
# reset_copy) is declared with its parameters, which the installed file has
# on lines of their own.
$(SRAM_OOC)/ecp5_io_cells.v: $(ECP5_CELLS)/cells_io.vh $(ECP5_CELLS)/cells_ff.vh mk/sram.mk
	@mkdir -p $(@D)
	grep -hE '^module (BB|OB|OFS1P3BX|IFS1P3DX) *\(' $(ECP5_CELLS)/cells_io.vh $(ECP5_CELLS)/cells_ff.vh \
	  | sed -E 's/^(module [A-Z0-9]+ *\([^;]*;).*/\1 endmodule/' > $@
	echo 'module TRELLIS_FF #(parameter GSR = "ENABLED", CEMUX = "1", CLKMUX = "CLK", LSRMUX = "LSR", SRMODE = "LSR_OVER_CE", REGSET = "RESET", LSRMODE = "LSR") (input CLK, LSR, CE, DI, M, output Q); endmodule' >> $@

# The DQ cells must sit on their pins to be packed, so the SRAM pins keep
# their sites from the pin plan. The unit's other ports are not pins.
$(SRAM_OOC)/sram_unit.lpf: flow/pins.lpf mk/sram.mk
	@mkdir -p $(@D)
	{ echo 'FREQUENCY PORT "core_clk" 208 MHz;'; \
	  echo 'FREQUENCY PORT "io_clk" 167 MHz;'; \
	  echo 'FREQUENCY PORT "cap_clk" 167 MHz;'; \
	  grep -E '"SRAM[01]_' flow/pins.lpf; } > $@

# SEED=n other than 1 places into a folder of its own
SRAM_UNIT_DIR = $(SRAM_OOC)/sram_unit$(if $(filter-out 1,$(SEED)),_seed$(SEED))

ooc-sram-unit: $(SRAM_OOC)/ecp5_io_cells.v $(SRAM_OOC)/sram_unit.lpf
	$(SRAM_STAGE) $(SRAM_UNIT_DIR).stamp --in $(SRAM_UNIT_RTL) $^ scripts/ooc.sh flow/compares.v flow/fold_resets.ys mk/sram.mk -- \
	  env SEED=$(SEED) LPF=$(SRAM_OOC)/sram_unit.lpf NEXTPNR_ARGS=--lpf-allow-unconstrained \
	  scripts/ooc.sh sram_unit 208 $(SRAM_UNIT_DIR) -v $(ECP5_CELLS)/cells_bb.v \
	  --empty-blackboxes $(SRAM_OOC)/ecp5_io_cells.v $(SRAM_UNIT_RTL)

ooc-egress-xbar:
	$(SRAM_STAGE) $(SRAM_OOC)/egress_xbar.stamp --in $(XBAR_RTL) scripts/ooc.sh flow/compares.v flow/fold_resets.ys mk/sram.mk -- \
	  scripts/ooc.sh egress_xbar 208 $(SRAM_OOC)/egress_xbar $(XBAR_RTL)

ooc-slot-aes:
	$(SRAM_STAGE) $(SRAM_OOC)/slot_aes.stamp --in $(SLOT_AES_RTL) scripts/ooc.sh flow/compares.v flow/fold_resets.ys mk/sram.mk -- \
	  scripts/ooc.sh engine_slot 208 $(SRAM_OOC)/slot_aes $(SLOT_AES_RTL)

ooc-slot-chacha:
	$(SRAM_STAGE) $(SRAM_OOC)/slot_chacha.stamp --in $(SLOT_CHA_RTL) scripts/ooc.sh flow/compares.v flow/fold_resets.ys mk/sram.mk -- \
	  scripts/ooc.sh engine_slot 208 $(SRAM_OOC)/slot_chacha -G CLASS=CLASS_CHACHA $(SLOT_CHA_RTL)
