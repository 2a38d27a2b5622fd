# Unit testbenches: slot-test (engine_slot and egress_xbar), sram-test (sram_unit);
# slot-boundary and ooc-slot check the slot's port registers and its timing

UNITTB_DIR             = $(BUILD)/unittb
UNITTB_COMMON          = rtl/common/tlsr_pkg.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv
UNITTB_JOBS           ?= 4
UNITTB_BUILD_JOBS     ?= 2

UNITTB_SLOT_RTL        = $(UNITTB_COMMON) rtl/common/ctrl_dup.sv rtl/common/slot_fifo.sv $(sort $(wildcard rtl/engine/*.sv)) rtl/top/slot_boundary.sv
UNITTB_SLOT_TB         = tb/slot/slot_tb_top.sv tb/slot/slot_tb.cpp ref/tlsr_ref.cpp ref/tlsr_ref.h
UNITTB_SLOT_SKUS      ?= A B
UNITTB_SLOT_SCENARIOS ?= ready mixed edges wrap onelink stalls reset reset_steady reset_steady@2 reset_steady@3 reset_take
UNITTB_SLOT_FAULTS    ?= data epoch addr link rd_addr rd_be rsp_data hkey result early reset_ready hold:mixed

.PHONY: slot-test sram-test unittb-always slot-boundary ooc-slot

# A signature is rewritten only when the names or contents of its inputs
# change, so the builds below follow content and not time stamps.
define unittb_signature
	@mkdir -p $(dir $(1))
	@set -o pipefail; sig=$$( { echo "$(2)"; cat $(2); } | sha256sum ) || exit 1; \
	  [ "$$sig" = "$$(cat $(1) 2>/dev/null)" ] || echo "$$sig" > $(1)
endef

$(UNITTB_DIR)/slot.sig: unittb-always
	$(call unittb_signature,$@,$(UNITTB_SLOT_RTL) $(UNITTB_SLOT_TB) mk/unittb.mk)

# A build that fails leaves no binary, and the run script counts that as a
# failure. Each build starts from an empty object folder, because a stale
# precompiled header there breaks Verilator's incremental build.
$(UNITTB_DIR)/slot%/Vslot_tb_top: $(UNITTB_DIR)/slot.sig
	@rm -rf $(@D)/obj $@
	@mkdir -p $(@D)
	-verilator --cc --exe --build -j $(UNITTB_BUILD_JOBS) -Wno-fatal --top-module slot_tb_top \
	  -GSKU=$(if $(filter B,$*),1,0) --Mdir $(@D)/obj \
	  -CFLAGS "-std=c++17 -O1 -DTB_SKU=$(if $(filter B,$*),1,0) -I$(abspath ref)" -LDFLAGS -lcrypto \
	  -MAKEFLAGS OPT_FAST=-O1 $(UNITTB_SLOT_RTL) tb/slot/slot_tb_top.sv \
	  $(abspath tb/slot/slot_tb.cpp ref/tlsr_ref.cpp) > $(@D)/build.log 2>&1 \
	  && cp $(@D)/obj/Vslot_tb_top $@ \
	  || { echo "slot-test: SKU $* does not build, see $(@D)/build.log"; grep -m 10 '%Error' $(@D)/build.log; }

slot-test: $(foreach s,$(UNITTB_SLOT_SKUS),$(UNITTB_DIR)/slot$(s)/Vslot_tb_top)
	tb/slot/run_slot.sh $(UNITTB_DIR) "$(UNITTB_SLOT_SKUS)" "$(UNITTB_SLOT_SCENARIOS)" "$(UNITTB_SLOT_FAULTS)" $(UNITTB_JOBS)

# sram_unit with the simulation stand-ins of the PLL and pin cells and two SRAM models
UNITTB_SRAM_RTL        = $(UNITTB_COMMON) $(sort $(wildcard rtl/sram/*.sv))
UNITTB_SRAM_MODELS     = tb/models/io_cells_sim.sv tb/models/sram_io_sim.sv tb/models/sram_nobl.sv
UNITTB_SRAM_FAULTS    ?= mem noparity unasked order reset rate contend drain

$(UNITTB_DIR)/sram.sig: unittb-always
	$(call unittb_signature,$@,$(UNITTB_SRAM_RTL) $(UNITTB_SRAM_MODELS) tb/sram/sram_tb.sv mk/unittb.mk)

$(UNITTB_DIR)/sram/Vsram_tb: $(UNITTB_DIR)/sram.sig
	@rm -rf $(@D)/obj $@
	@mkdir -p $(@D)
	-verilator --binary --timing -j $(UNITTB_BUILD_JOBS) -Wno-fatal --timescale 1ps/1ps --top-module sram_tb \
	  --Mdir $(@D)/obj $(UNITTB_SRAM_RTL) $(UNITTB_SRAM_MODELS) tb/sram/sram_tb.sv > $(@D)/build.log 2>&1 \
	  && cp $(@D)/obj/Vsram_tb $@ \
	  || { echo "sram-test: does not build, see $(@D)/build.log"; grep -m 10 '%Error' $(@D)/build.log; }

sram-test: $(UNITTB_DIR)/sram/Vsram_tb
	tb/sram/run_sram.sh $(UNITTB_DIR) "$(UNITTB_SRAM_FAULTS)"

# Every slot port must be a flip-flop on both sides of the fence. The check
# reads the partitioned netlists of make synth.
slot-boundary: $(SHELL_DIR)/shell.json $(SLOT_DIR)/aes.json $(SLOT_DIR)/chacha.json
	python3 scripts/slot_boundary.py $^

# The slot with its AES-GCM core out of context at 208 MHz, one folder per
# seed, so make -j2 ooc-slot places two seeds side by side.
SLOT_OOC_DIR    = $(BUILD)/slot/ooc
SLOT_OOC_SEEDS ?= 1 2

ooc-slot:
	@$(MAKE) --no-print-directory -k $(addprefix ooc-slot-seed,$(SLOT_OOC_SEEDS)); status=$$?; \
	for s in $(SLOT_OOC_SEEDS); do \
	  printf 'seed %s: ' $$s; grep 'Max frequency' $(SLOT_OOC_DIR)/seed$$s/pnr.log | tail -1 | sed 's/^Info: //'; \
	done; exit $$status

ooc-slot-seed%:
	python3 scripts/run_stage.py $(SLOT_OOC_DIR)/seed$*/ooc.stamp --in $(SLOT_AES_RTL) scripts/ooc.sh flow/compares.v flow/fold_resets.ys mk/unittb.mk \
	  --out $(SLOT_OOC_DIR)/seed$*/pnr.log $(SLOT_OOC_DIR)/seed$*/stat.txt -- \
	  env SEED=$* scripts/ooc.sh engine_slot 208 $(SLOT_OOC_DIR)/seed$* $(SLOT_AES_RTL)
