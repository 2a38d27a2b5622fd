# ChaCha20-Poly1305 cipher core: lint and out-of-context closure at 208 MHz
# (SEED=n picks the placer seed, CHACHA_FENCE=1 confines it to slot 3,
# CHACHA_BUILD=dir moves the outputs)

# the DP16KD declaration for read_slang comes from the AES cell file
CHACHA_RTL   := rtl/common/tlsr_pkg.sv $(sort $(wildcard rtl/engine/chacha_*.sv rtl/engine/poly1305_*.sv))
CHACHA_CELLS := rtl/common/ecp5_cells.sv
CHACHA_FENCE ?= 0
CHACHA_BUILD ?= $(BUILD)/chacha
CHACHA_OOC    = $(CHACHA_BUILD)/ooc_seed$(SEED)$(if $(filter 1,$(CHACHA_FENCE)),_slot3)
CHACHA_PNR    = $(if $(filter 1,$(CHACHA_FENCE)),--pre-place $(CHACHA_BUILD)/fence.py)

.PHONY: ooc-chacha lint-chacha

lint-chacha:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module chacha_engine $(CHACHA_RTL)

# The fence is the rectangle of slot 3 in flow/regions.py.
$(CHACHA_BUILD)/fence.py: mk/chacha.mk flow/regions.py
	@mkdir -p $(@D)
	printf '%s\n' 'import sys' 'sys.path.insert(0, "flow")' 'from regions import SLOTS' \
	  'ctx.createRectangularRegion("slot3", *SLOTS[3][0])' \
	  'for name, cell in ctx.cells:' '    ctx.constrainCellToRegion(name, "slot3")' > $@

ooc-chacha: $(CHACHA_BUILD)/fence.py
	@mkdir -p $(CHACHA_OOC)
	python3 scripts/run_stage.py $(CHACHA_OOC)/ooc.stamp --in $(CHACHA_RTL) $(CHACHA_CELLS) scripts/ooc.sh flow/compares.v flow/fold_resets.ys \
	  $(CHACHA_BUILD)/fence.py --out $(CHACHA_OOC)/report.json -- \
	  env SEED=$(SEED) NEXTPNR_ARGS="$(CHACHA_PNR)" bash scripts/ooc.sh chacha_engine 208 $(CHACHA_OOC) \
	  $(CHACHA_RTL) $(CHACHA_CELLS)
