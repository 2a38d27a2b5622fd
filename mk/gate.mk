# Sign-off runs beside the top-level testbench: tb-gate (smoke suite on the
# synthesized netlist of each SKU), engine-gate (cipher cores alone as
# netlists), tb-fourstate (Icarus) and tb-cover (line coverage)

GATE_DIR     = $(BUILD)/gate
GATE_CELLS   = $(shell yosys-config --datdir)/ecp5
GATE_BLACKBOX ?=
GATE_PRIMS   = $(if $(GATE_BLACKBOX),$(GATE_DIR)/ecp5_prims.sv,tb/gate/ecp5_prims.sv)
GATE_LIB     = $(GATE_DIR)/common_sim.vh $(GATE_CELLS)/ccu2c_sim.vh $(GATE_PRIMS)
GATE_SKUS   ?= A B
GATE_SUITES ?= smoke
GATE_JOBS   ?= 2
GATE_ARGS   ?= +limit_us=1000
GATE_FAULT  ?=
GATE_TB_SV   = tb/models/sram_nobl.sv tb/gate/sram_board.sv tb/top/qspi_master.sv tb/top/tb_top.sv
GATE_VFLAGS  = --binary --timing -j $(GATE_JOBS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
               --timescale 1ps/1ps -DGATE -GFLOWS=$(FLOWS) +incdir+$(GATE_CELLS) +incdir+tb/gate \
               -CFLAGS "-std=c++17 -O1 -I$(abspath ref) -I$(abspath tb/top)" -LDFLAGS -lcrypto \
               -MAKEFLAGS OPT_FAST=-O1

.PHONY: tb-gate gate-netlist engine-gate
# mk/tb.mk and mk/refmodel.mk are read after this file, so prerequisites
# that use their variables are expanded a second time.
.SECONDEXPANSION:
.PRECIOUS: $(GATE_DIR)/core-%/netlist.v $(GATE_DIR)/%-$(FLOWS)/netlist.v

gate-netlist:
	@for sku in $(GATE_SKUS); do $(MAKE) --no-print-directory synth SKU=$$sku || exit 1; done

# Yosys ships DP16KD, MULT18X18D, the DDR cells and the PLL as black boxes,
# so those come from tb/gate/ecp5_prims.sv, and so does TRELLIS_IO. The other
# cells are Yosys's own models, read where Yosys installed them.
$(GATE_DIR)/common_sim.vh: $(GATE_CELLS)/common_sim.vh mk/gate.mk
	@mkdir -p $(@D)
	sed '/^module TRELLIS_IO(/,/^endmodule/d' $< > $@
	! grep -q TRELLIS_IO $@ || { echo "tb-gate: TRELLIS_IO is still in $@"; exit 1; }

# GATE_BLACKBOX=DP16KD (or MULT18X18D, or both) puts Yosys's empty
# declaration of that cell in place of our model, as the first netlist run of
# the ChaCha20-Poly1305 core had it. Nothing drives the cell's outputs then,
# and the run must fail (move GATE_DIR with it).
$(GATE_DIR)/ecp5_prims.sv: tb/gate/ecp5_prims.sv $(GATE_CELLS)/cells_sim.v $(GATE_CELLS)/cells_bb.v mk/gate.mk
	@mkdir -p $(@D)
	cp $< $@
	for cell in $(GATE_BLACKBOX); do \
	  sed -i "/^module $$cell #(/,/^endmodule/d" $@; \
	  sed -n "/^module $$cell(/,/^endmodule/p" $(GATE_CELLS)/cells_sim.v $(GATE_CELLS)/cells_bb.v >> $@; \
	  test $$(grep -c "^module $$cell\b" $@) -eq 1 || { echo "tb-gate: no Yosys declaration of $$cell"; exit 1; }; \
	done

# GATE_FAULT=CELL inverts the truth table of that LUT4, to see the check
# fail (with GATE_DIR moved, so the good netlist stays).
$(GATE_DIR)/%-$(FLOWS)/netlist.v: gate-netlist
	@mkdir -p $(@D)
	python3 scripts/run_stage.py $(@D)/netlist.stamp --in $(BUILD)/flow/$*-$(FLOWS)/tlsr.json \
	  tb/gate/invert_lut.py mk/gate.mk --out $@ -- sh -c 'yosys -q -l $(@D)/netlist.log \
	  -p "read_json $(BUILD)/flow/$*-$(FLOWS)/tlsr.json; write_verilog -noattr $@" \
	  $(if $(GATE_FAULT),&& python3 tb/gate/invert_lut.py $@ "$(GATE_FAULT)")'

# Each build starts from an empty folder, as in mk/tb.mk. A build that fails
# leaves no binary, and its suites fail.
$(GATE_DIR)/sku%/Vtb_top: $(GATE_DIR)/%-$(FLOWS)/netlist.v $(GATE_LIB) $(GATE_TB_SV) \
    tb/gate/sram_enables.svh $$(TB_CPP) $$(TB_HEADERS) mk/gate.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-verilator $(GATE_VFLAGS) -GSKU=$(if $(filter B,$*),1,0) --Mdir $(@D) $< $(GATE_LIB) $(GATE_TB_SV) \
	  $(abspath $(TB_CPP)) > $(@D)/build.log 2>&1 \
	  || { echo "tb-gate: SKU $* does not build, see $(@D)/build.log"; grep -m 20 -E '%Error' $(@D)/build.log; }

tb-gate: $(foreach s,$(GATE_SKUS),$(GATE_DIR)/sku$(s)/Vtb_top)
	TB_ARGS="$(GATE_ARGS)" tb/top/run_suites.sh $(GATE_DIR) "$(GATE_SKUS)" "$(GATE_SUITES)" $(GATE_JOBS)

# Cipher cores alone, each synthesized inside its testbench wrapper and run
# under the core testbench of mk/refmodel.mk
GATE_CORES ?= chacha aes
GATE_CORE_RTL_chacha = $(filter-out $(ENGINE_COMMON),$(CHACHA_RTL))
GATE_CORE_RTL_aes    = $(filter-out $(ENGINE_COMMON),$(AES_RTL))
GATE_CORE_DEFINE_chacha = -D TB_CHACHA

$(GATE_DIR)/core-%/netlist.v: $$(ENGINE_COMMON) $$(AES_RTL) $$(CHACHA_RTL) tb/engine/engine_tb_top.sv \
    tb/gate/invert_lut.py mk/gate.mk mk/flow.mk flow/fold_resets.ys flow/compares.v
	@mkdir -p $(@D)
	python3 scripts/run_stage.py $(@D)/netlist.stamp --in $(ENGINE_COMMON) $(GATE_CORE_RTL_$*) \
	  tb/engine/engine_tb_top.sv tb/gate/invert_lut.py mk/gate.mk mk/flow.mk flow/fold_resets.ys flow/compares.v --out $@ -- sh -c 'yosys -q -l $(@D)/synth.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	    read_slang -D SYNTHESIS $(GATE_CORE_DEFINE_$*) $(ENGINE_COMMON) $(GATE_CORE_RTL_$*) tb/engine/engine_tb_top.sv \
	    --top engine_tb_top; $(call SYNTH_ECP5,engine_tb_top); write_verilog -noattr $@" \
	  $(if $(GATE_FAULT),&& python3 tb/gate/invert_lut.py $@ "$(GATE_FAULT)")'

$(GATE_DIR)/core-%/Vengine_tb_top: $(GATE_DIR)/core-%/netlist.v $(GATE_LIB) $$(ENGINE_TB) $$(REF_SRC) mk/gate.mk
	@rm -rf $(@D)/obj $@
	-verilator --cc --exe --build --timing -j $(GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module engine_tb_top \
	  --x-assign unique --x-initial unique +incdir+$(GATE_CELLS) $(if $(filter chacha,$*),-DTB_CHACHA -CFLAGS -DTB_CHACHA) \
	  -CFLAGS "-std=c++17 -O1 -I$(abspath ref)" -LDFLAGS -lcrypto -MAKEFLAGS OPT_FAST=-O1 \
	  --Mdir $(@D)/obj -o $(abspath $@) $< $(GATE_LIB) $(abspath tb/engine/engine_tb.cpp ref/tlsr_ref.cpp) \
	  > $(@D)/build.log 2>&1 || { echo "engine-gate: $* does not build, see $(@D)/build.log"; grep -m 10 '%Error' $(@D)/build.log; }

# Every core runs even when one fails, and the target fails if any did.
engine-gate: $(foreach c,$(GATE_CORES),$(GATE_DIR)/core-$(c)/Vengine_tb_top)
	@failed=0; for core in $(GATE_CORES); do \
	  echo "== $$core netlist"; \
	  $(GATE_DIR)/core-$$core/Vengine_tb_top --seed $(ENGINE_SEED) +verilator+rand+reset+2 \
	    +verilator+seed+$(ENGINE_SEED) > $(GATE_DIR)/core-$$core/run.log 2>&1; status=$$?; \
	  grep -E '^[0-9]+ passed|same-edge' $(GATE_DIR)/core-$$core/run.log; \
	  grep '^FAIL' $(GATE_DIR)/core-$$core/run.log | head -5; \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# Four-state run in Icarus. Icarus does not take the RTL's assignment
# patterns with member names, unpacked array parameters or part-selects of
# a function result, so read_slang elaborates the RTL and Yosys writes it out
# after proc alone, in plain Verilog. The pin cells and PLL stay black boxes
# there and come from the stand-ins of tb/models. The result-queue message of
# flow_ctrl (`ifndef SYNTHESIS) is cut from the copy, because read_slang
# cannot elaborate $error in a clocked block.
FOURSTATE_DIR    = $(BUILD)/fourstate
FOURSTATE_SKUS  ?= A B
FOURSTATE_ARGS  ?= +limit_us=60
FOURSTATE_RTL    = $(filter-out rtl/common/ecp5_cells.sv,$(TB_RTL))
FOURSTATE_MODELS = tb/models/io_cells_sim.sv tb/models/sram_io_sim.sv tb/models/sram_nobl.sv

.PHONY: tb-fourstate
.PRECIOUS: $(FOURSTATE_DIR)/%/tlsr_top.v

$(FOURSTATE_DIR)/%/tlsr_top.v: $$(FOURSTATE_RTL) tb/fourstate/io_cells_bb.sv mk/gate.mk
	@mkdir -p $(@D)/rtl
	for file in $(FOURSTATE_RTL); do sed '/^`ifndef SYNTHESIS/,/^`endif/d' $$file > $(@D)/rtl/$$(basename $$file); done
	yosys -q -l $(@D)/elaborate.log -p "read_slang -U SYNTHESIS --unroll-limit=1000000 -G SKU=$(if $(filter B,$*),1,0) \
	  -G FLOWS=$(FLOWS) tb/fourstate/io_cells_bb.sv $(addprefix $(@D)/rtl/,$(notdir $(FOURSTATE_RTL))) --top tlsr_top; \
	  proc; write_verilog -noattr $@"

$(FOURSTATE_DIR)/%/tb.vvp: $(FOURSTATE_DIR)/%/tlsr_top.v $(FOURSTATE_MODELS) tb/fourstate/tb_fourstate.sv
	iverilog -g2012 -o $@ -s tb_fourstate $< $(shell yosys-config --datdir)/simlib.v $(FOURSTATE_MODELS) \
	  tb/fourstate/tb_fourstate.sv > $(@D)/iverilog.log 2>&1 || { cat $(@D)/iverilog.log; exit 1; }

# The SRAM model's own checks, on known pins and on planted unknowns
$(FOURSTATE_DIR)/model.vvp: tb/models/sram_nobl.sv tb/fourstate/tb_sram_model.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s tb_sram_model $^ > $(@D)/model-iverilog.log 2>&1 || { cat $(@D)/model-iverilog.log; exit 1; }

# A run passes on the testbench's PASS line and no ERROR line in its log.
tb-fourstate: $(FOURSTATE_DIR)/model.vvp $(foreach s,$(FOURSTATE_SKUS),$(FOURSTATE_DIR)/$(s)/tb.vvp)
	@failed=0; \
	timeout 600 vvp -n $(FOURSTATE_DIR)/model.vvp > $(FOURSTATE_DIR)/model.log 2>&1; \
	if grep -q '^tb_sram_model: PASS' $(FOURSTATE_DIR)/model.log; then echo "PASS model sram_checks"; \
	else echo "FAIL model sram_checks, see $(FOURSTATE_DIR)/model.log"; grep -m 8 FAIL $(FOURSTATE_DIR)/model.log; failed=1; fi; \
	for sku in $(FOURSTATE_SKUS); do \
	  timeout 3600 vvp -n $(FOURSTATE_DIR)/$$sku/tb.vvp $(FOURSTATE_ARGS) > $(FOURSTATE_DIR)/$$sku/run.log 2>&1; \
	  model_errors=$$(grep -c '^ERROR' $(FOURSTATE_DIR)/$$sku/run.log); \
	  if grep -q '^tb_fourstate: PASS' $(FOURSTATE_DIR)/$$sku/run.log && test $$model_errors -eq 0; then \
	    echo "PASS $$sku fourstate"; \
	  else \
	    echo "FAIL $$sku fourstate, $$model_errors ERROR lines, see $(FOURSTATE_DIR)/$$sku/run.log"; \
	    grep -m 8 -E '^(FAIL|ERROR)' $(FOURSTATE_DIR)/$$sku/run.log; failed=1; \
	  fi; \
	done; exit $$failed

# Line coverage of the top-level suites, per RTL file
COVER_DIR     = $(BUILD)/cover
COVER_TARGET ?= 90

.PHONY: tb-cover

$(COVER_DIR)/sku%/Vtb_top: $$(TB_DIR)/inputs.sig
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-verilator $(TB_VFLAGS) --coverage-line -GSKU=$(if $(filter B,$*),1,0) --Mdir $(@D) $(TB_PKG) \
	  $(filter-out $(TB_PKG),$(TB_RTL)) $(TB_SV) $(abspath $(TB_CPP)) > $(@D)/build.log 2>&1 \
	  || { echo "tb-cover: SKU $* does not build, see $(@D)/build.log"; grep -m 20 -E '%Error' $(@D)/build.log; }

# Suites that fail still count toward coverage, but the target fails.
tb-cover: $$(foreach s,$$(TB_SKUS),$(COVER_DIR)/sku$$(s)/Vtb_top)
	@rm -rf $(COVER_DIR)/data
	@mkdir -p $(COVER_DIR)/data
	TB_COVER_DIR=$(abspath $(COVER_DIR)/data) TB_ARGS="$(TB_ARGS)" tb/top/run_suites.sh $(COVER_DIR) "$(TB_SKUS)" \
	  "$(TB_SUITES)" $(TB_JOBS); suites=$$?; \
	verilator_coverage --write $(COVER_DIR)/merged.dat $(COVER_DIR)/data/*.dat; merged=$$?; \
	python3 tb/cover/summarize.py $(COVER_DIR)/merged.dat rtl/ $(COVER_TARGET) > $(COVER_DIR)/summary.txt; \
	cover=$$?; cat $(COVER_DIR)/summary.txt; test $$suites -eq 0 -a $$merged -eq 0 -a $$cover -eq 0
