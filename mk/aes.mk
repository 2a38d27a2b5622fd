# Out-of-context place and route of the AES-GCM cipher core

AES_OOC_RTL    = rtl/common/tlsr_pkg.sv rtl/common/ecp5_cells.sv $(sort $(wildcard rtl/engine/aes_*.sv rtl/engine/ghash_*.sv))
AES_OOC_DIR    = $(BUILD)/aes/ooc
AES_OOC_MHZ   ?= 208
AES_OOC_SEEDS ?= 1 2 3 4

.PHONY: ooc-aes

# Every seed is run even when one fails, and the target fails if any did.
# make -j2 ooc-aes places two seeds side by side.
ooc-aes:
	@$(MAKE) --no-print-directory -k $(addprefix ooc-aes-seed,$(AES_OOC_SEEDS)); status=$$?; \
	for s in $(AES_OOC_SEEDS); do \
	  printf 'seed %s: ' $$s; grep 'Max frequency' $(AES_OOC_DIR)/seed$$s/pnr.log | tail -1 | sed 's/^Info: //'; \
	done; exit $$status

ooc-aes-seed%:
	python3 scripts/run_stage.py $(AES_OOC_DIR)/seed$*/ooc.stamp --in $(AES_OOC_RTL) scripts/ooc.sh flow/compares.v flow/fold_resets.ys mk/aes.mk \
	  --out $(AES_OOC_DIR)/seed$*/pnr.log $(AES_OOC_DIR)/seed$*/stat.txt -- \
	  env SEED=$* scripts/ooc.sh aes_gcm_engine $(AES_OOC_MHZ) $(AES_OOC_DIR)/seed$* $(AES_OOC_RTL)
