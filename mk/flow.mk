# Synthesis, place and route, and packing of one SKU (SKU=A or B)
#
# The shell is synthesized once with the engine slots as black boxes, so both
# SKUs get the same shell netlist, cell names included. Each engine netlist is
# synthesized alone, placed out of context inside each fence it may occupy,
# and the two are linked per SKU. With FENCES=1 the whole-device run locks the
# engines where their own runs put them, and SKU A also locks the shell where
# SKU B's run put it.

RTL_PKG    := rtl/common/tlsr_pkg.sv $(filter-out rtl/common/tlsr_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_SYNTH  := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv rtl/*/*/*.sv)))
SHELL_RTL  := $(filter-out rtl/engine/%,$(RTL_SYNTH)) rtl/engine/egress_xbar.sv
ENGINE_RTL   := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv))) \
              $(filter-out rtl/engine/egress_xbar.sv,$(sort $(wildcard rtl/engine/*.sv)))
SEED      ?= 1
FENCES    ?= 1
FLOW_DIR   = $(BUILD)/flow/$(SKU)-$(FLOWS)
SHELL_DIR  = $(BUILD)/flow/shell-$(FLOWS)
SLOT_DIR   = $(BUILD)/flow/slot
PNR_ARGS  ?= --timing-allow-fail
STAGE      = python3 scripts/run_stage.py
DEVICE     = --85k --package CABGA381 --speed 8
YOSYS_LIB  = read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v
# Adders and compares of up to six bits are built from LUTs. As carry chains
# they cost a feed-in cell more than their width, which outweighs the LUTs.
# Set/resets from logic are folded into the data (flow/fold_resets.ys).
# a <= b and a > b are built as !(b < a) and b < a, from the carry alone
# (flow/compares.v).
SYNTH_ECP5 = proc; techmap -map flow/compares.v t:\$$le t:\$$gt; \
             synth_ecp5 -top $(1) -nowidelut -run :map_gates; techmap -map +/techmap.v t:\$$alu r:Y_WIDTH<=6 %i; \
             synth_ecp5 -top $(1) -nowidelut -run map_gates:map_ffs; script flow/fold_resets.ys; \
             synth_ecp5 -top $(1) -nowidelut -run map_ffs:

.PHONY: synth pnr pack pins-check slot-place slot-place-all check-locks compare-shell FORCE

pins-check:
	python3 scripts/gen_pins.py --check

# shell, with the engine slot's port list as an empty module
$(SHELL_DIR)/shell.json: $(SHELL_RTL) rtl/engine/engine_slot.sv rtl/top/ecp5/pll_main.v mk/flow.mk flow/fold_resets.ys flow/compares.v
	@mkdir -p $(@D)
	{ sed -n '/^module engine_slot/,/^);/p' rtl/engine/engine_slot.sv; echo endmodule; } > $(@D)/engine_slot_box.sv
	$(STAGE) $(@D)/shell.stamp --in $^ --out $@ -- \
	  yosys -q -l $(@D)/synth.log -p "$(YOSYS_LIB); read_verilog rtl/top/ecp5/pll_main.v; \
	    read_slang -D SYNTHESIS -G FLOWS=$(FLOWS) --empty-blackboxes $(SHELL_RTL) $(@D)/engine_slot_box.sv --top tlsr_top; \
	    setparam -unset CLASS t:engine_slot; $(call SYNTH_ECP5,tlsr_top); write_json $@; tee -q -o $(@D)/stat.txt stat"

# engine netlists, one per class
$(SLOT_DIR)/aes.json $(SLOT_DIR)/chacha.json: $(SLOT_DIR)/%.json: $(ENGINE_RTL) mk/flow.mk flow/fold_resets.ys flow/compares.v
	@mkdir -p $(@D)
	$(STAGE) $(@D)/$*.stamp --in $^ --out $@ -- \
	  yosys -q -l $(@D)/$*.log -p "$(YOSYS_LIB); \
	    read_slang -D SYNTHESIS -G CLASS=tlsr_pkg::CLASS_$(if $(filter chacha,$*),CHACHA,AES_GCM) $(ENGINE_RTL) --top engine_slot; \
	    $(call SYNTH_ECP5,engine_slot); rename engine_slot engine_slot_$*; tee -q -o $(@D)/$*_stat.txt stat; \
	    select engine_slot_$*; write_json -selected $@"

# nextpnr's copy of a netlist, with unread carry outputs let go
%_pnr.json: %.json scripts/carry_ends.py
	$(STAGE) $*_pnr.stamp --in $^ --out $@ -- python3 scripts/carry_ends.py $< $@

# slot n of each SKU
SLOT_CLASS = $(if $(and $(filter B,$(SKU)),$(filter 3 4,$(1))),chacha,aes)

synth: $(SHELL_DIR)/shell.json $(SLOT_DIR)/aes.json $(if $(filter B,$(SKU)),$(SLOT_DIR)/chacha.json) scripts/carry_ends.py
	@mkdir -p $(FLOW_DIR)
	$(STAGE) $(FLOW_DIR)/synth.stamp --in $^ --out $(FLOW_DIR)/tlsr.json -- \
	  yosys -q -l $(FLOW_DIR)/synth.log -p "read_json $(SHELL_DIR)/shell.json; \
	    $(foreach c,$(sort $(foreach n,0 1 2 3 4,$(call SLOT_CLASS,$(n)))),read_json $(SLOT_DIR)/$(c).json;) \
	    $(foreach n,0 1 2 3 4,chtype -set engine_slot_$(call SLOT_CLASS,$(n)) tlsr_top/g_slot?$(n)?.u_slot;) \
	    hierarchy -top tlsr_top; flatten; write_json $(FLOW_DIR)/tlsr.json; tee -q -o $(FLOW_DIR)/synth_stat.txt stat"
	$(STAGE) $(FLOW_DIR)/tlsr_pnr.stamp --in $(FLOW_DIR)/tlsr.json scripts/carry_ends.py --out $(FLOW_DIR)/tlsr_pnr.json -- \
	  python3 scripts/carry_ends.py $(FLOW_DIR)/tlsr.json $(FLOW_DIR)/tlsr_pnr.json

# Each engine netlist placed and routed alone in a fence, at the 208 MHz
# out-of-context target. Slots 0 to 2 hold the same netlist in both SKUs,
# so both SKUs lock the same placement there. The ChaCha20-Poly1305 engine
# is placed by HeAP, which keeps it inside its fence while spreading. HeAP
# stalls in its first iteration on the AES-GCM netlist, so that one keeps
# the static placer.
SLOT_PLACER = $(if $(filter chacha,$(1)),heap,static)

define slot_place
$(SLOT_DIR)/$(1)-slot$(2)/placement.tsv: $(SLOT_DIR)/$(1)_pnr.json flow/regions.py flow/slot_fence.py flow/post_route.py \
    scripts/slot_class.py
	@mkdir -p $$(@D)
	python3 scripts/slot_class.py $(SLOT_DIR)/$(1)_pnr.json $(1)
	$(STAGE) $$(@D)/place.stamp --in $$^ --out $$@ $$(@D)/report.json -- \
	  env TLSR_PNR_DIR=$$(@D) TLSR_OOC_SLOT=$(2) nextpnr-ecp5 $(DEVICE) --json $(SLOT_DIR)/$(1)_pnr.json \
	    --out-of-context --freq 208 --pre-place flow/slot_fence.py --post-route flow/post_route.py \
	    --placer $(call SLOT_PLACER,$(1)) --seed 1 --timing-allow-fail --report $$(@D)/report.json --log $$(@D)/pnr.log -q
endef
$(foreach n,0 1 2 3 4,$(eval $(call slot_place,aes,$(n))))
$(foreach n,3 4,$(eval $(call slot_place,chacha,$(n))))

SLOT_PLACED = $(foreach n,0 1 2 3 4,$(SLOT_DIR)/$(call SLOT_CLASS,$(n))-slot$(n)/placement.tsv)
SLOT_ALL    = $(foreach n,0 1 2 3 4,$(SLOT_DIR)/aes-slot$(n)/placement.tsv) \
              $(foreach n,3 4,$(SLOT_DIR)/chacha-slot$(n)/placement.tsv)
slot-place: $(SLOT_PLACED)
slot-place-all: $(SLOT_ALL)

PLACER    ?= static
# ANCHOR=1 binds each unit's block RAMs to sites chosen for it (flow/anchor.py),
# and PIN_REGS=0 leaves the SRAM data pins' registers to the placer
ANCHOR    ?= 0
ANCHORED   = $(filter 1,$(ANCHOR))
PIN_REGS  ?= 1
# each link's parser in a box beside its framing (flow/parser_regions.py),
# PARSER_REGIONS=0 leaves it to the placer
PARSER_REGIONS ?= 1
PARSER_BOXED    = $(filter 1,$(PARSER_REGIONS))
# SLOT_BOX=ports keeps the slot side of each slot port in a box around the
# slot's block RAMs in the unfenced flow (flow/slot_box.py); rams or both
# box the slots' distributed RAMs as well, which the static legaliser did
# not finish. The fences already hold both.
SLOT_BOX  ?= 0
BOX_KIND   = $(if $(filter 0,$(FENCES)),$(filter ports rams both,$(SLOT_BOX)))
RUN_SUFFIX = $(if $(filter 0,$(FENCES)),-nofence)$(if $(filter-out static,$(PLACER)),-$(PLACER))$(if $(ANCHORED),-anchor)$(if $(filter 0,$(PIN_REGS)),-nopin)$(if $(PARSER_BOXED),-parsers)$(if $(BOX_KIND),-box$(BOX_KIND))
RUN_NAME   = seed$(SEED)$(RUN_SUFFIX)
PNR_DIR    = $(FLOW_DIR)/$(RUN_NAME)
# SDF=1 has nextpnr write the SDF that make hold-check and make io-check read
SDF_OUT    = $(if $(filter 1,$(SDF)),$(PNR_DIR)/tlsr.sdf)

# The shell is placed once, in SKU B's run, and locked in SKU A. SKU B's run
# places the shell with the engines locked and then moves it out of slots 3
# and 4 before routing (flow/shell_move.py); SKU A locks every shell cell
# where SKU B has it.
A_DIR      = $(BUILD)/flow/A-$(FLOWS)/$(RUN_NAME)
B_DIR      = $(BUILD)/flow/B-$(FLOWS)/$(RUN_NAME)
SHELL_FROM = $(if $(filter A,$(SKU)),$(B_DIR)/placement.tsv)
LOCKS      = TLSR_LOCK_SLOTS="$(foreach n,0 1 2 3 4,$(n)=$(SLOT_DIR)/$(call SLOT_CLASS,$(n))-slot$(n)/placement.tsv)" \
             $(if $(SHELL_FROM),TLSR_LOCK_SHELL=$(SHELL_FROM))
FENCED     = $(filter 1,$(FENCES))
MOVE       = $(if $(and $(FENCED),$(filter B,$(SKU))),--pre-route flow/shell_move.py)
PNR_IN     = $(FLOW_DIR)/tlsr_pnr.json flow/pins.lpf flow/clocks.lpf flow/regions.py flow/floorplan.py flow/pin_regs.py flow/qspi_region.py flow/shell_move.py \
             flow/post_route.py $(if $(FENCED),$(SLOT_PLACED) $(SHELL_FROM)) $(if $(ANCHORED),flow/anchor.py) \
             $(if $(PARSER_BOXED),flow/parser_regions.py) $(if $(BOX_KIND),flow/slot_box.py)

# B_PLACED=1 takes SKU B's placement as it is, for a SKU B run that placed
# and routed but missed timing without --timing-allow-fail, so left no stamp.
$(B_DIR)/placement.tsv: $(if $(B_PLACED),,FORCE)
	$(MAKE) pnr SKU=B SEED=$(SEED) FLOWS=$(FLOWS)

# nextpnr 0.11 can print an error, for a failed validity check after
# placement among others, and still exit with 0
LOG_ERRORS = if grep -q '^ERROR' $(1); then grep -m 5 '^ERROR' $(1); exit 1; fi

pnr: synth $(if $(FENCED),$(SLOT_PLACED) $(SHELL_FROM))
	@mkdir -p $(PNR_DIR)
	$(STAGE) $(PNR_DIR)/pnr.stamp --in $(PNR_IN) \
	  --out $(PNR_DIR)/tlsr.config $(PNR_DIR)/crossings.tsv $(PNR_DIR)/report.json $(PNR_DIR)/placement.tsv \
	    $(PNR_DIR)/io.tsv $(PNR_DIR)/clocks.tsv $(PNR_DIR)/freed.txt $(PNR_DIR)/pnr.log $(SDF_OUT) -- \
	  env TLSR_PNR_DIR=$(PNR_DIR) TLSR_FENCES=$(FENCES) $(if $(BOX_KIND),TLSR_SLOT_BOX=$(BOX_KIND)) $(if $(FENCED),$(LOCKS)) \
	  nextpnr-ecp5 $(DEVICE) --json $(FLOW_DIR)/tlsr_pnr.json \
	    --lpf flow/pins.lpf --lpf flow/clocks.lpf --pre-place flow/floorplan.py $(if $(ANCHORED),--pre-place flow/anchor.py) $(if $(filter 1,$(PIN_REGS)),--pre-place flow/pin_regs.py) --pre-place flow/qspi_region.py \
	    $(if $(PARSER_BOXED),--pre-place flow/parser_regions.py) $(if $(BOX_KIND),--pre-place flow/slot_box.py) $(MOVE) \
	    --placer $(PLACER) --seed $(SEED) $(PNR_ARGS) $(if $(SDF_OUT),--sdf $(SDF_OUT)) --textcfg $(PNR_DIR)/tlsr.config --post-route flow/post_route.py \
	    --report $(PNR_DIR)/report.json --log $(PNR_DIR)/pnr.log -q
	@$(call LOG_ERRORS,$(PNR_DIR)/pnr.log)
	$(if $(FENCED),$(MAKE) check-locks)

# every engine cell where its own run put it, except those the lock freed
check-locks:
	$(STAGE) $(PNR_DIR)/locks.stamp --in $(PNR_DIR)/placement.tsv $(PNR_DIR)/freed.txt $(SLOT_PLACED) scripts/check_locks.py -- \
	  python3 scripts/check_locks.py $(PNR_DIR)/placement.tsv --freed $(PNR_DIR)/freed.txt \
	    $(foreach n,0 1 2 3 4,$(n)=$(SLOT_DIR)/$(call SLOT_CLASS,$(n))-slot$(n)/placement.tsv)

pack: pnr
	$(STAGE) $(PNR_DIR)/pack.stamp --in $(PNR_DIR)/tlsr.config --out $(PNR_DIR)/tlsr.bit -- \
	  ecppack --compress $(PNR_DIR)/tlsr.config $(PNR_DIR)/tlsr.bit

# hand-off check that the shell is placed alike in both SKUs
compare-shell:
	$(STAGE) $(A_DIR)/compare.stamp --in $(A_DIR)/placement.tsv $(B_DIR)/placement.tsv scripts/compare_shell.py -- \
	  python3 scripts/compare_shell.py $(A_DIR)/placement.tsv $(B_DIR)/placement.tsv
