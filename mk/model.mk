# Murphi protocol models, run outside CI
MODEL_OUT := $(BUILD)/model/murphi
MODEL_RUNS := one_flow two_flows pipeline pipeline_drain
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 4

.PHONY: model model-mutants FORCE
model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.pass)

# Each run is written out as its own model file, and the file is replaced
# only when its content changes, so a touched source alone rebuilds nothing.
# The last line records the deadlock mode, which is part of the run.
define model_source
	mkdir -p $(@D)
	{ $(1); echo "-- deadlock detection: $(2)"; } > $@.tmp
	cmp -s $@.tmp $@ || mv $@.tmp $@
	rm -f $@.tmp
endef

$(MODEL_OUT)/one_flow.m: FORCE
	$(call model_source,cat model/link_framing.m,off)

# Two flows need a smaller link to finish in time. The liveness property
# is dropped there and a stuck state counts as a deadlock instead.
$(MODEL_OUT)/two_flows.m: FORCE
	$(call model_source,sed -e 's/^  NF: 1;/  NF: 2;/; s/^  QCAP: 2;/  QCAP: 1;/; s/^  LOSSES: 2;/  LOSSES: 1;/; s/^  WSTEP: 2;/  WSTEP: 4;/' -e '/^liveness/$(COMMA)/;$$/d' model/link_framing.m,stuck)

# The pipeline with its full budgets is checked for safety alone. Whether
# it drains is checked with two spans and two dispatches, because the
# liveness pass of the full model takes far longer than five minutes.
$(MODEL_OUT)/pipeline.m: FORCE
	$(call model_source,sed -e '/^liveness/$(COMMA)$$d' model/flow_pipeline.m,off)

$(MODEL_OUT)/pipeline_drain.m: FORCE
	$(call model_source,sed -e 's/^  SPANS: 3;/  SPANS: 2;/; s/^  DISPATCHES: 3;/  DISPATCHES: 2;/' model/flow_pipeline.m,off)

COMMA := ,

.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection $$(sed -n 's/^-- deadlock detection: //p' $<) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A run fails when it finds an error, when it does not finish in
# MODEL_LIMIT seconds, or when the verifier does not say it passed.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_OUT)/$*.log 2>&1 || { tail -30 $(MODEL_OUT)/$*.log; echo "model $*: failed or timed out"; exit 1; }
	grep -q "No error found" $(MODEL_OUT)/$*.log || { tail -30 $(MODEL_OUT)/$*.log; echo "model $*: no pass reported"; exit 1; }
	grep -E "states, .* rules fired" $(MODEL_OUT)/$*.log | tee $@

# Every rule switch flipped alone must make its model fail. CHECK_PREP_TAG
# is left out, because with the install hold the model cannot make a key
# preparation stale (see model/README.rst).
MODEL_MUTANTS := \
  link_framing:LEAVE_NEEDS_NEW_PEER:false:true \
  link_framing:REPEAT_IS_NEW:false:true \
  link_framing:CHECK_JOB_EPOCH:true:false \
  link_framing:REFUSE_BUSY_PENDING:true:false \
  link_framing:DROP_PENDING_AT_LOSS:true:false \
  link_framing:HOLD_INSTALL_FOR_PREP:true:false \
  flow_pipeline:STALL_ON_WRITE:true:false \
  flow_pipeline:JOB_EPOCH_FROM_ROW:true:false \
  flow_pipeline:RESUME_DRAINED:true:false \
  flow_pipeline:INSTALL_WAITS:true:false \
  flow_pipeline:LATE_DISPATCH_FIRST:true:false \
  flow_pipeline:CLAIM_PAST_LONG_TAKE:true:false \
  flow_pipeline:RQ:2:1

model-mutants:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	mkdir -p $(MODEL_OUT)/mutants
	status=0; for m in $(MODEL_MUTANTS); do \
	  IFS=: read file name good bad <<< "$$m"; \
	  dir=$(MODEL_OUT)/mutants/$$name; mkdir -p $$dir; \
	  sed "s/^\(  $$name: *\)$$good;/\1$$bad;/" model/$$file.m > $$dir/m.m; \
	  if cmp -s $$dir/m.m model/$$file.m; then echo "$$name: switch not found"; status=1; continue; fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $$dir/m.c $$dir/m.m >/dev/null && \
	  gcc -O2 -mcx16 -o $$dir/m $$dir/m.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_LIMIT) $$dir/m > $$dir/log 2>&1; \
	  if grep -q "error(s) found" $$dir/log; then \
	    echo "$$name=$$bad: caught, $$( { grep -A2 'error trace for' $$dir/log | tail -1; grep -m1 'violated' $$dir/log; } | sed 's/^[[:space:]]*//')"; \
	  else echo "$$name=$$bad: NOT caught"; status=1; fi; \
	done; exit $$status
