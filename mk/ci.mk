# Checks run by CI, and the full-size runs outside it

RTL_SIM_MODELS = tb/models/io_cells_sim.sv $(wildcard tb/models/sram_io_sim.sv)
RTL_SIM = $(RTL_PKG) $(filter-out $(RTL_PKG) rtl/top/ecp5/%,$(sort $(wildcard rtl/*/*.sv))) $(RTL_SIM_MODELS)
LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timing --timescale 1ps/1ps

.PHONY: lint constraints-check faults ci ci-pack pack-only fullsize tb-top-ci gate-test

lint:
	verilator $(LINT_FLAGS) -GSKU=0 --top-module tlsr_top $(RTL_SIM)
	verilator $(LINT_FLAGS) -GSKU=1 --top-module tlsr_top $(RTL_SIM)
	@echo "lint: both SKUs clean"

constraints-check:
	python3 scripts/check_constraints.py flow/clocks.lpf

faults:
	python3 scripts/faults.py run

# Both SKUs synthesized and put through nextpnr's packer on the whole
# netlist, with the pin and clock constraints. Placement and routing take
# 40 minutes to two hours per SKU, so they are left to make pack and make
# fullsize. The shell and the engine classes are synthesized side by side
# first, because both SKUs link the same shell netlist. The slot boundary
# check reads the same netlists.
ci-pack:
	$(MAKE) -j3 $(SHELL_DIR)/shell.json $(SLOT_DIR)/aes.json $(SLOT_DIR)/chacha.json
	$(MAKE) synth SKU=A > $(BUILD)/ci-synth-A.log 2>&1 & a=$$!; \
	$(MAKE) synth SKU=B > $(BUILD)/ci-synth-B.log 2>&1 & b=$$!; \
	wait $$a; ra=$$?; wait $$b; rb=$$?; \
	test $$ra -eq 0 -a $$rb -eq 0 || { tail -n 20 $(BUILD)/ci-synth-A.log $(BUILD)/ci-synth-B.log; exit 1; }
	$(MAKE) pack-only SKU=A & a=$$!; $(MAKE) pack-only SKU=B & b=$$!; \
	wait $$a; ra=$$?; wait $$b; rb=$$?; test $$ra -eq 0 -a $$rb -eq 0
	$(MAKE) unit-stats SKU=A && $(MAKE) unit-stats SKU=B
	$(MAKE) slot-boundary

# nextpnr 0.11 can print an error and still exit with 0, so the log is
# searched as well, and the utilization table must be there.
pack-only: synth
	nextpnr-ecp5 $(DEVICE) --json $(FLOW_DIR)/tlsr_pnr.json --lpf flow/pins.lpf --lpf flow/clocks.lpf \
	  --pack-only --log $(FLOW_DIR)/pack-only.log -q
	@if grep -q '^ERROR' $(FLOW_DIR)/pack-only.log; then grep -m 5 '^ERROR' $(FLOW_DIR)/pack-only.log; exit 1; fi
	@grep -q 'Device utilisation' $(FLOW_DIR)/pack-only.log || { echo "pack-only: no utilisation table in $(FLOW_DIR)/pack-only.log"; exit 1; }
	@sed -n '/Device utilisation/,/^$$/p' $(FLOW_DIR)/pack-only.log | grep -E 'TRELLIS_(COMB|FF|IO)|DP16KD|MULT18X18D|EHXPLLL' | sed 's/^Info: */SKU $(SKU): /'

CI_TESTS := lint room-proof compare-proof pins-check constraints-check gate-test ref-test engine-test slot-test sram-test tb-top-ci

# The release gate and the QSPI input checks on small run files, each
# planted fault seen to fail
gate-test:
	python3 scripts/release_gate_test.py

# Top-level suites that fail are listed with their reason in
# tests/known_failures.txt; any other failure, or a listed one that passes,
# fails the check.
tb-top-ci:
	-$(MAKE) tb-top
	python3 scripts/expect_failures.py $(TB_DIR)/logs/summary.txt tests/known_failures.txt

ci:
	@mkdir -p $(BUILD)
	$(MAKE) ci-pack > $(BUILD)/ci-pack.log 2>&1 & pack=$$!; \
	passed=0; failed=0; \
	for target in $(CI_TESTS); do \
	  echo "== $$target"; start=$$SECONDS; \
	  if $(MAKE) $$target; then passed=$$((passed + 1)); else echo "ci: $$target failed"; failed=$$((failed + 1)); fi; \
	  echo "ci: $$target took $$((SECONDS - start)) s"; \
	done; \
	echo "== ci-pack"; start=$$SECONDS; \
	if wait $$pack; then passed=$$((passed + 1)); tail -n 12 $(BUILD)/ci-pack.log; \
	else echo "ci: ci-pack failed"; tail -n 20 $(BUILD)/ci-pack.log; failed=$$((failed + 1)); fi; \
	echo "ci: ci-pack waited $$((SECONDS - start)) s more"; \
	echo "== faults"; start=$$SECONDS; \
	if $(MAKE) faults; then passed=$$((passed + 1)); else echo "ci: faults failed"; failed=$$((failed + 1)); fi; \
	echo "ci: faults took $$((SECONDS - start)) s"; \
	echo "ci: $$passed passed, $$failed failed in $$SECONDS s"; \
	test $$failed -eq 0

# Full-size runs outside CI: both SKUs on the committed seed and three
# others, with timing failure not allowed. The engines are placed once,
# then the seeds run side by side, one nextpnr run each at a time: SKU B
# placed and routed, SKU A placed and routed with the shell locked from
# SKU B, and the shell comparison. Every run writes its SDF and gets the
# hold and I/O checks. A step that fails does not stop its seed, so that
# all four are reported, and scripts/report_runs.py judges the release
# from the records that each step leaves in its run folder.
FULL_SEEDS ?= 1 2 3 4
fullsize:
	$(MAKE) synth SKU=A && $(MAKE) synth SKU=B
	$(MAKE) -j4 slot-place-all
	for seed in $(FULL_SEEDS); do \
	  { for sku in B A; do \
	      $(MAKE) pack SKU=$$sku SEED=$$seed PNR_ARGS= SDF=1 $$(test $$sku = A && echo B_PLACED=1); pack=$$?; \
	      $(MAKE) hold-check SKU=$$sku SEED=$$seed; hold=$$?; \
	      $(MAKE) io-check SKU=$$sku SEED=$$seed; io=$$?; \
	      echo "fullsize: seed $$seed: SKU $$sku: pack $$pack, hold-check $$hold, io-check $$io"; \
	    done; \
	    $(MAKE) compare-shell SEED=$$seed; echo "fullsize: seed $$seed: compare-shell $$?"; \
	  } > $(BUILD)/full-$$seed.log 2>&1 & \
	done; wait
	grep -h '^fullsize:' $(foreach seed,$(FULL_SEEDS),$(BUILD)/full-$(seed).log)
	python3 scripts/report_runs.py --release --flows $(FLOWS) --seeds $(FULL_SEEDS) \
	  --runs $(foreach seed,$(FULL_SEEDS),$(foreach sku,A B,$(BUILD)/flow/$(sku)-$(FLOWS)/seed$(seed)$(RUN_SUFFIX)))
