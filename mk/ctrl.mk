# Flow context, key unit and scheduler: lint and out-of-context closure
# (CTRL_FLOWS=512 or 560, SEED=n); the unit takes the engine classes as
# inputs, so it is the same in both SKUs

# rtl/common/ecp5_cells.sv declares DP16KD for read_slang and is empty otherwise
CTRL_RTL   := rtl/common/tlsr_pkg.sv rtl/common/ecp5_cells.sv rtl/common/cdc_sync.sv rtl/common/ctrl_dup.sv rtl/ctrl/ctrl_pkg.sv rtl/ctrl/ctrl_ram.sv \
              rtl/ctrl/ctrl_fifo.sv rtl/ctrl/ctrl_pick.sv rtl/ctrl/ctrl_key.sv rtl/ctrl/ctrl_sched.sv \
              rtl/ctrl/qspi_slave.sv rtl/ctrl/reg_file.sv rtl/ctrl/flow_ctrl.sv
CTRL_FLOWS ?= 512
SEED       ?= 1
CTRL_OOC    = $(BUILD)/ctrl/ooc_$(CTRL_FLOWS)_seed$(SEED)

.PHONY: ooc-ctrl lint-ctrl

lint-ctrl:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module flow_ctrl $(CTRL_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module flow_ctrl \
	  -GFLOWS=560 $(CTRL_RTL)

# qspi_sclk runs at 50 MHz at most; core_clk gets the 208 MHz target. The
# clocks are set by a pre-pack script rather than an LPF, because with an
# LPF nextpnr treats every port of the unit as an I/O to be placed.
$(CTRL_OOC)/clocks.py: mk/ctrl.mk
	@mkdir -p $(@D)
	printf '%s\n' 'ctx.addClock("core_clk", 208)' 'ctx.addClock("qspi_sclk", 50)' > $@

# CTRL_DETAIL=1 adds nextpnr's per-net timing to report.json, from which
# every endpoint's arrival can be ranked, not only the worst path.
CTRL_DETAIL ?= 0

ooc-ctrl: $(CTRL_OOC)/clocks.py
	python3 scripts/run_stage.py $(CTRL_OOC)/ooc.stamp --in $(CTRL_RTL) scripts/ooc.sh flow/compares.v flow/fold_resets.ys $(CTRL_OOC)/clocks.py \
	  --out $(CTRL_OOC)/report.json -- \
	  env SEED=$(SEED) NEXTPNR_ARGS="--pre-pack $(CTRL_OOC)/clocks.py$(if $(filter 1,$(CTRL_DETAIL)), --detailed-timing-report)" \
	  bash scripts/ooc.sh flow_ctrl 208 $(CTRL_OOC) -G FLOWS=$(CTRL_FLOWS) $(CTRL_RTL)

# cut_mid's short room compares against the compares over 32 bits, proven
# for every room (tests/cases/room_compares_eq.sv); ROOM_PKG lets the check
# be run on a changed copy of the package
ROOM_PKG ?= rtl/ctrl/ctrl_pkg.sv
.PHONY: room-proof
room-proof:
	yosys -q -p "read_slang rtl/common/tlsr_pkg.sv $(ROOM_PKG) tests/cases/room_compares_eq.sv --top room_compares_eq; \
	  proc; flatten; opt_clean; sat -prove ok 1 -verify -show-inputs"
	@echo "room-proof: cut_mid room compares equal the 32-bit compares for every room"

# flow/compares.v against Yosys's own compares (tests/cases/compares_eq.sv)
COMPARES_MAP ?= flow/compares.v
.PHONY: compare-proof
compare-proof:
	yosys -q -p "read_slang tests/cases/compares_eq.sv --top compares_eq; proc; \
	  select -assert-min 10 t:\$$le t:\$$gt; rename compares_eq gold; copy gold gate; \
	  techmap -map $(COMPARES_MAP) gate/t:\$$le gate/t:\$$gt; select -assert-none gate/t:\$$le gate/t:\$$gt; \
	  miter -equiv -flatten -make_assert gold gate miter; sat -verify -prove-asserts -show-inputs miter"
	@echo "compare-proof: flow/compares.v keeps every compare of tests/cases/compares_eq.sv"
